rxcorr floorplan
================

The slice is a flat block of about 40,000 cells and ten macros, laid out as
a rectangle 3 high by 2 wide. The floorplan follows the data flow from the
ADC pins on the west edge to the envelope pins in the north-east corner. The
scripts are flow/floorplan.tcl and flow/place.tcl, with their settings in
flow/settings.tcl and the pin order in flow/pins.tcl. Macros, pins and keep-
outs are placed by the scripts from the macros they find by master name.
The outline alone is a fixed setting, since it was frozen with the RTL.

Outline
-------

The outline was derived once, from the netlist of the frozen RTL, and is now
fixed in the settings (``core_size``), so that a later netlist change or an
ECO moves neither the pins nor the grid. The derivation was as follows. The
core area is the cell area with scan plus the macro area, divided by the
utilization target of 0.52. Each plain register counts at the area of its
scan twin, because the swap to scan registers comes after the outline is
fixed. The width is the square root of the area over the aspect ratio of 1.5,
rounded to the 0.054 um site, and the height is the area over the width,
rounded to the 0.27 um row.

============================================= ==================
Quantity                                      Value
============================================= ==================
Cell area with scan registers                 7,330.4 um2
Macro area                                    9,263.1 um2
Core, width by height                         145.854 x 218.700 um
Core area                                     31,898.3 um2
Utilization as planned                        52.02 %
Die, with a 1.08 um margin on every side      148.014 x 220.860 um
Die area                                      32,690 um2
============================================= ==================

The floorplan report gives the planned utilization of the netlist it was
given, and the floorplan check fails when the die or core differs from the
frozen one or the planned utilization leaves 52 +/- 1 %. The band allows
about 320 um2 of cell area either way before the outline would have to be
derived again. Release 2.0 keeps this outline and is held to the same band
(section Release 2.0).

The line buffers are 166.6 um tall. With their 0.54 um halos and two rows
they need 168.2 um of core height, which the 218.7 um core leaves with room
above them for the output stage.

Macros
------

We place the macros by the data flow in the plan, on the 0.054 um site grid
in x. In y every macro sits on a multiple of 0.048 um, which puts its M4 pins
(0.06 um above its edge) on the M4 tracks. All signal pins of these macros
lie on M4 at their west edge, so a macro mirrored about the y axis (MY) has
its pins on the east.

===================================== ==================== ====== ========= =========
Instance                              Master               Orient x (um)    y (um)
===================================== ==================== ====== ========= =========
u_acc.u_line0.u_macro                 fakeram7_2048x39     MY      92.232     1.104
u_acc.u_line1.u_macro                 fakeram7_2048x39     R0     126.576     1.104
u_bf.g_store[0].u_store.u_macro       fakeregfile_128x64   MY      33.156   147.312
u_bf.g_store[1].u_store.u_macro       fakeregfile_128x64   MY      33.156   111.552
u_bf.g_store[2].u_store.u_macro       fakeregfile_128x64   MY      33.156    75.792
u_bf.g_store[3].u_store.u_macro       fakeregfile_128x64   MY      33.156    40.032
u_cor.u_stage3.g_delay4.u_ram.u_macro fakeram7_128x64      MY      50.814   121.728
u_cor.u_stage4.g_delay8.u_ram.u_macro fakeram_256x64       MY      50.814    77.568
u_cor.u_stage1.g_delay1.u_ram.u_macro fakeram_32x46        R0      77.220   119.952
u_cor.u_stage2.g_delay2.u_ram.u_macro fakeregfile_64x64    R0      77.220    89.760
===================================== ==================== ====== ========= =========

- The line buffers stand on the south edge, the eastern one flush with the
  core's east edge. The western one is mirrored, so both pin edges face the
  14 um channel between them, where the accumulator sits.
- The four store macros form a column at 0.22 of the core width, centred in
  height, with macro 0 at the top like ADC channel 0. They are mirrored so
  that their pins face the adder tree to the east.
- The correlator's delay macros stand in two stacks with a 9.72 um channel
  between them, 0.6 of the way from the store column to the line buffers.
  Stages 3 and 4 on the west are mirrored, stages 1 and 2 on the east are
  not, so all four face the correlator in the channel.

Keep-outs
---------

Every macro has a halo of 1.08 um in x and 0.54 um in y, and the rows are cut
that far from it. Each macro input needs about five hold buffers near its
pin, so a soft placement blockage runs along the pin edge beyond the halo.
Global placement leaves it empty and legalization may use it, so the buffers
that hold repair adds later find room there. Its width is the area of those
buffers (BUFx2, 0.0729 um2 each) over the height of the macro, and at least
1.08 um.

==================== ====== =============
Master               Inputs Band (um)
==================== ====== =============
fakeram7_2048x39     53     1.08
fakeregfile_128x64   146    1.62
fakeram_256x64       75     1.08
fakeram7_128x64      74     1.30
fakeregfile_64x64    144    1.89
fakeram_32x46        54     1.78
==================== ====== =============

Pins
----

Pins on the west and east edges are on M4, those on the north and south edges
on M5, each on a track of its layer. The order along each edge is fixed, and
the script places the pins in exactly this order.

======= ================= ============================================================
Edge    Direction         Order
======= ================= ============================================================
West    north to south    adc_data[0] to adc_data[47] (channels 0 to 3), adc_valid,
                          adc_data[48] to adc_data[95] (channels 4 to 7)
North   west to east      fire_start, fire_second, ring_rst_n, ring_in_valid,
                          ring_in_data[0] to [7], ring_out_data[0] to [7],
                          ring_out_valid
East    north to south    env_valid, env_first, env_beam[0] to [2],
                          env_data[0] to [15]
South   west to east      scan_in[0], scan_out[0], scan_in[1], scan_out[1],
                          scan_in[2], scan_out[2], scan_in[3], scan_out[3],
                          scan_en, test_mode, rst_n, div_sync, clk_f, clk_ring,
                          scan_in[4], scan_out[4], scan_in[5], scan_out[5],
                          scan_in[6], scan_out[6], scan_in[7], scan_out[7]
======= ================= ============================================================

- The ADC pins are spread evenly along the store column, so each pair of
  channels lies beside the macro that holds it.
- The envelope pins start 2 um below the north-east corner of the core at a
  pitch of 1.2 um, above the line buffers.
- The north pins run from 0.08 to 0.5 of the core width, over the
  demodulator and the ring logic.
- The south pins run from 0.04 of the core width to 2 um short of the western
  line buffer, which puts clk_f at x = 54.5 um.

The pin order of the hand-off is generated from the final DEF by
scripts/pin_order.tcl. It lists every signal pin with its direction, edge,
layer, centre and position along its edge, counted from 1 in the direction
of the table above, and it fails when the order on an edge differs from
flow/pins.tcl.

Tracks and layers
-----------------

Signals route on M2 to M7. M1 carries only the cell pins and rails. M8 and M9
have no routing tracks at all, so they carry the power grid alone.

M7 tracks lie at x = 0.016 + 0.064 k um. Every track with k mod 3 = 2 is left
out of the router's tracks and is kept for the top's buses across the slice
array. The router sees two patterns at a 0.192 um step, from 0.016 and
0.080 um.

Power grid
----------

============ ============ ========== ========== ===============================================
Layer        Width (um)   Spacing    Pitch      Placement
============ ============ ========== ========== ===============================================
M1, M2       0.018        rows       0.54       rails along the rows
M5           0.12         0.072      5.4        across the core
M5 (macros)  0.12         0.072      1.08       over each macro, from 0.192 inside its edge
M6           0.288        0.096      5.4        pairs, VSS first
M8           1.6          3.8        10.8       in the gaps between the M6 pairs
M9           1.6          1.088      5.376      centred on M7 tracks with k mod 3 = 0
============ ============ ========== ========== ===============================================

- Each macro has M5 straps of its own at a fifth of the core pitch, joined
  to its M4 supply rails and to the M6 straps above. The drop analysis draws
  a macro's current from the middle of its rails, and with the core straps
  alone the smallest macro (6.08 um wide) met one strap column and dropped
  5.1% (run 06).
- The M9 pitch of 5.376 um gives each M6 strap twice the stacks of the
  first grid. At 10.752 um the stacks beside the smallest macro carried
  2 mA each and the drop was 3.5% (run 07). With the macro and rail vias
  of run 11 built it is 2.34% on VDD and 1.77% on VSS (run 13).
- M6 joins M9 by via stacks where the straps cross. Each stack has one column
  of cuts, so its M7 pad is one track wide (0.032 um) and sits on an unreserved
  track. The neighbouring reserved track then keeps the least M7 spacing of
  0.032 um to it.
- The M9 pitch and the spacing of the VDD and VSS straps are whole multiples
  of 0.192 um, so every stack lands on such a track.
- The M8 straps keep 1.56 um from the M6 pairs, so the M8 pads of the stacks
  never meet an M8 strap of the other net.
- The cut pitch is 0.08 um between M6 and M7 and 0.114 um between M8 and M9.
  The block's supply pins are the M9 straps.
- M8 and M9 get a sheet resistance of 0.0084 and 0.0089 ohm for drop
  analysis, which the kit leaves out.
- Over the stage 1 and stage 2 correlator macros an M6 strap of each net lies
  under every M8 strap, with vias down to the macro's M5 straps and stacks up
  to the M8 strap (section Release 2.0).

The grid generator lists every via that it could not make in the floorplan's
failed-via report. Two settings of the macro grid keep that list free of
macro and rail vias.

- The first macro strap stands 0.192 um inside the macro's edge. The macro
  rails stop 0.048 um short of each edge (0.096 um on fakeregfile_64x64), and
  the M4 pad of a strap's via is 0.104 um wide. Offsets from 0.148 to
  0.226 um put every strap of the six macro widths wholly over the rails, and
  0.192 um lies near the middle. At 0.3 um the last VDD strap of the two
  16.72 um macros overhung the rail ends, and none of its 83 vias could be
  made.
- The macro grid keeps 0.36 um clear above and below each macro, less than the
  row cut of 0.54 um. A core M5 strap ends 0.072 um short of that keep-out and
  must run 0.023 um past a rail to take its via. The first rail outside the
  row cut lies 0.54 um or more from the macro, so it is joined for any
  keep-out up to 0.445 um. At 0.54 um the straps ended on 12 such rails, with
  no room left for the via.
- The keep-out also sets where the core M5 straps end under the M6 straps. An
  M6 strap that overlaps a strap end or a macro's edge by less than a via
  leaves failed M5 to M6 vias, as at the top of the stage 1 macro with a
  keep-out of 0.54 um. On the current floorplan every keep-out from 0.345 to
  0.39 um is free of them, and a new floorplan may need the value moved.

The rows run on through the 2.16 um gaps between stacked macros, and the core
M5 straps there meet no M6 strap. The grid generator joins them with M6
channel straps 16.32 um long, in the three gaps of the store column and in the
gap between the stage 1 and stage 2 macros. A regular M6 pair crosses the gap
in the west flank. The stacks from the channel straps to M9 run into the M8
straps, or into the 1.0 um spacing that the generator keeps around a 1.6 um
M8 strap, and stay in the report.

================================ ====== =============================================
Remaining entry                  Count  Where
================================ ====== =============================================
Obstructed, core, M6 to M9       15     store column, gaps at y = 74.7, 110.5, 146.2 um
Obstructed, core, M6 to M9       6      stage 2 below stage 1, gap at y = 118.9 um
================================ ====== =============================================

These stacks are harmless. Each channel strap is joined by M5 to M6 vias to
core straps outside the macro halos on both sides, and those reach M9 through
full stacks. The missing stacks only leave out parallel paths for the cells
of the three rows in each gap.

Abstract
--------

The top sees the slice through the abstract that flow/abstract.tcl writes
from the final layout. The top runs its buses across the array on the
reserved M7 tracks, so the abstract leaves those tracks open and obstructs
the rest of M7.

=========== ===========================================================
Layer       Abstract
=========== ===========================================================
M1 to M6    one obstruction over the die
M4, M5      the signal pins as placed
M7          771 strips, 0.096 um wide and as tall as the die, one between
            each pair of reserved tracks
M8          one obstruction over the die
M9          the supply pins, 27 VDD and 27 VSS straps, and no obstruction
=========== ===========================================================

Each strip covers the two unreserved tracks between a pair of reserved ones
and stops 0.048 um from the reserved track centres, which is half a wire
(0.016 um) and the least spacing (0.032 um). A top wire on a reserved track
thus keeps the least spacing to the strips. The reservation check holds the
slice's own M7 shapes, signal wires and stack pads alike, to the same
distance, so all of them lie inside the strips. M9 is left free so that the
top can lay its own straps over the supply pins.

Note that the die width of 148.014 um is not a whole number of 0.192 um
periods. Copies placed side by side keep their reserved tracks on the top's
grid only at a pitch that is a multiple of 0.192 um, such as 148.032 um.

Taps
----

Tap cells (TAPCELL_ASAP7_75t_R) stand every 25 um along each row and as end
caps, so every cell lies within 30 um of a tap in its own row. Rows are cut at
the macro halos, and the row pieces beside the macros get taps like the rest.

Scan
----

The scan registers of ASAP7 (SDFHx1 to x3) have only a QN output, like the
DFFHQNx1 to x3 that synthesis uses, so the floorplan swaps each plain register
for its twin with the same D, CLK and QN. SE goes to scan_en. The chains
invert at every stage, which the test patterns allow for. The two divider
registers are found as the registers whose output reaches a clock pin, and
stay plain.

After the first global placement the registers are stitched by location into
eight chains of equal length. The registers are sorted by x into eight strips,
west to east like the scan pins. Each chain runs north up the western half of
its strip and back south down the eastern half, so both its ends lie near the
south edge. A register whose D input comes straight from an asynchronous
input or from a register of another clock domain is the first stage of a
synchronizer, and no chain ends on one. The RTL ties scan_out low, and that
driver is replaced by a buffer from the chain's last QN.

Placement
---------

Global placement is timing-driven and routability-driven at a target density
of 0.62. After the stitch, the divider, the clock muxes and the bypass delays
are moved beside the clk_f pin and held there while a second, incremental
global placement pulls their neighbours after them. repair_design and
detailed placement follow.

Results
-------

Taken at placement, with ideal clocks at SS:

================================================ =================================
Figure                                           Value
================================================ =================================
Utilization as planned (floorplan, with scan)    51.98 %
Utilization after global placement               52.55 %
Utilization after repair_design                  52.61 % (53.14 % with taps)
Scan registers                                   11,680, eight chains of 1,460
Worst setup slack, clk_f                         -6.9 ps (u_bf.u_partial.rotated_i)
Worst setup slack, clk_h and clk_q               +93.7 ps and +285.6 ps
Global route overflow                            none, 6.9 % of the tracks used
Run time on 4 threads                            floorplan 2.5 s, placement 19 s
================================================ =================================

Timing-driven placement resizes cells, which adds 0.57 points of utilization
before repair. The utilization as planned is the floorplan figure, since that
is the area with scan and before any repair.

These figures are from release 1.0 at 1.125 GHz. At the periods of release
2.0 each slack would fall by the cut in its period less the cut in its setup
uncertainty, which is 104.4 ps on clk_f, 208.8 ps on clk_h and 417.6 ps on
clk_q. The worst setup slack of the same placement would then be about
-111 ps on clk_f, -115 ps on clk_h and -132 ps on clk_q (slice plan, Release
2.0). Release 2.0's own placements differed (runs 22 to 24):

================================================ =================================
Figure at placement, release 2.0 (run 24)        Value
================================================ =================================
Utilization after global placement, with scan    52.59 % (7,512.8 um2 of cells)
Utilization after repair_design                  52.65 % (53.18 % with taps)
Scan registers                                   11,718, chains of 1,464 and 1,465
Worst setup slack, clk_f                         -30.1 ps (u_bf.u_weight_i.sum_vector)
Worst setup slack, clk_h and clk_q               -23.1 ps and +79.8 ps
Global route overflow                            none, 7.5 % of the tracks used
================================================ =================================

Floorplan check
---------------

scripts/check_floorplan.tcl reads the placed DEF, the floorplan DEF beside it
and the flow settings, and exits with 1 when any of these is off target:

- the die and core of the frozen outline,
- utilization at the floorplan within 1 point of 52 %, and at most 62 %
  after repair,
- macro halos, and the hold-buffer room at each pin edge,
- a tap within 30 um of every cell in its row,
- the side, layer and order of every pin,
- the macro count, orientations, positions and M4 pins on track,
- eight chains from scan_in[i] to scan_out[i] that hold every scan register,
  with SE on scan_en, no divider register on a chain and no chain ending on
  the first stage of a synchronizer, and the spare flops off the chains,
  exactly two a spare group (by their name prefix),
- no routing tracks, signal wires or pins above M7, and supply shapes on M8
  and M9,
- no router track on a reserved M7 track, and no M7 shape, supply or signal,
  within 0.032 um of one,
- no entry in the failed-via report of the grid but M6 to M9 stacks on an M6
  strap shorter than half the core that has M5 vias on both sides of the
  stack (the channel straps under Power grid).

The floorplan stage runs the last item on its own DEF and stops when it fails.

Given an abstract (``-abstract``), the check reads it as well and requires:

- a size equal to the die, and the signal pins of the DEF on the same layers
  and shapes,
- VDD and VSS with pins on M9,
- no M7 obstruction or pin within 0.048 um of a reserved track centre,
- every shape of the layout inside an obstruction or pin of its layer, which
  is searched only on layers that are not obstructed over the whole die.

Reading the final DEF takes about two minutes, most of the check's time.

The check traces clocks on its own from the netlist in the DEF. A register
belongs to the clock domain of the cell that drives its clock through
buffers and clock gates, which flow/settings.tcl maps to the core and ring
domains. tests/cases/floorplan_pins holds the placed pins twice, once as
placed and once with adc_data[0] moved to the east edge, and its run.sh
expects the check to pass on the first and to fail on the second.

tests/cases/abstract_m7 holds a small block of 5.76 x 4.32 um with three
abstracts. The good one passes. One obstructs M7 over the whole block and must
be refused for that alone, and one is a row short, has VDD on M8 and leaves
an M7 wire uncovered, and must be refused for all three.
tests/cases/pin_order_swap gives the pin order script the placed pins with
clk_f and clk_ring exchanged, which it must refuse.

tests/cases/floorplan_spare_flop takes the placed DEF less one spare flop,
which the scan item must refuse.

tests/cases/grid_vias holds a small floorplan DEF with one channel strap and
two failed-via reports. Its run.sh expects the check to accept a stack on the
channel strap and to refuse a failed macro via and a failed stack on a strap
that spans the core.

Release 2.0
-----------

Release 2.0 is a new full layout from RTL at 1.28 GHz and a drop-in for
release 1.1 in the slice array. The outline (die 148.014 x 220.860 um, core
145.854 x 218.700 um), the macro sites and orientations of the table under
Macros, the pin shapes, the pin order and the M8 and M9 grid stay as in
release 1.1, so that the grade fits the slots of the array and the grid of
the top. Two budgets follow from this.

Area
~~~~

The utilization target of 52 % still holds in the frozen core, and placed
utilization with scan must stay within 52 +/- 1 %. At 53 % the core of
31,898.3 um2 holds 16,906.1 um2. Less the 9,263.1 um2 of macros, this leaves
7,643.0 um2 of cells with scan, against 7,330.4 um2 in release 1.0. Release
2.0 may therefore add at most 312 um2 of cells over release 1.0, including the
mute and the pipeline registers. Each trial synthesis reports this budget,
and the band of the floorplan check judges the placed layout. The trials
placed 7,521.7, 7,503.9 and 7,512.8 um2 of cells (runs 22 to 24), and
release 2.0 keeps the last, 182.4 um2 over release 1.0 and 130 um2 inside the
budget.

If the grade could not fit, the outline would be derived again at 52 % and
the drop-in given up. It fits.

Static drop
~~~~~~~~~~~

The static drop of 3% per rail is shared between the slice and the top. For
release 1.1 the integration notes (Power) left the top 0.66% on VDD and 1.23%
on VSS, from the drop of the slice at 84.6 mW. The drop of the top grows with
the current of the slice, which scales with the clock by 1.28 / 1.125 = 1.138.
The top then takes 0.75% and 1.40%, and the slice must hold its drop at the
power of the new grade to 2.25% on VDD and 1.60% on VSS. The analysis takes
4.56 mW per line buffer and 3.42 mW per other macro, which are the specified
4 and 3 mW scaled with the clock.

The grid of release 1.0, which release 1.1 kept, dropped 2.34% on VDD and
1.77% on VSS (runs 13 and 19). Grown by 1.138, that is about 2.66% and 2.01%.
Both are over the limits, and that grid will not serve as it is. The M5 and
M6 straps may change for release 2.0, but the M8 and M9 grid may not. The
worst point of both rails is the stage 1 macro, which VSS reaches over three
M6 straps and VDD over two (run 11).

The locked sign-off limits bound only the worse rail, at 2.25%. The VSS limit
of 1.60% is set by this project and is judged from the per-rail item in the
static drop group of sign-off (rxcorr own checks, Drop per rail).

Straps over the correlator macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The correlator's stage 1 and stage 2 delay macros (fakeram_32x46 and
fakeregfile_64x64) draw 3.42 mW each on 68 and 234 um2, which makes them the
densest of the ten macros. Their current rose to M9 through few M6 to M9
stacks. With the grid of release 1.1 the drop reached 2.652% on VDD and
2.003% on VSS, both at the stage 1 macro (run 25).

Under every M8 strap that crosses either macro, the floorplan script now lays
an M6 strap of the same net across the macro. The M8 straps lie in the gaps
between the core's M6 pairs, so the new straps stay clear of the core's M6.
Each new strap takes a via from every macro M5 strap of its net that it
crosses. V6 and V7 stacks join it to the M8 strap above on every ninth M7
track, 0.576 um apart, which always falls on a free track. This gives 10
stacks a strap over the stage 1 macro and 14 over the stage 2 macro. The
script finds the macros by master and the M8 straps over them by a query of
the grid, and the floorplan report lists every new strap with its vias and
stacks. The M8 and M9 grid is unchanged, as the drop-in requires.

Two other fixes were tried first and dropped:

- Every M6 strap at twice the width (0.576 um). This left 18 grid vias
  unbuilt at macro edges, and the floorplan stage stopped.
- A macro grid of the grid generator with M6 straps of its own over the
  stage 1 macro. It cut the core's M6 straps in two at its edge, and 10 of
  its own vias failed.

Run 26 took the netlist of run 25 to the final layout with these straps, and
with the copies of the macro clock leaves moved onto ground straps (rxcorr
clock trees, Trees). The figures of both runs are from the sign-off command's
drop analysis alone (``--only ir``), with the macros at 4.56 and 3.42 mW.
Both rails of run 26 are within the slice's share.

====== ======================== ============================================== ======
Rail   Run 25                   Run 26                                         Share
====== ======================== ============================================== ======
VDD    2.652%, stage 1 macro    1.251%, stage 1 macro                          2.25%
VSS    2.003%, stage 1 macro    1.393%, clk_f trunk buffer at (49.0, 113.9) um 1.60%
====== ======================== ============================================== ======

Release 2.1: spare cells
------------------------

Release 2.1 keeps release 2.0's outline, macro sites, pins, grid and straps,
and adds 83 fixed groups of spare cells (slice plan, Release 2.1). The stage
``flow/spares.tcl`` runs between the floorplan and global placement and
finds every object it avoids by query:

- the rows, which the floorplan cut at the macro halos,
- the tap cells,
- the hold-buffer bands, which are the soft blockages at the pin edges,
- the M6 channel straps, taken as the M6 straps shorter than half the core,
  with 1.08 um of rows above and below,
- every signal pin, with a strip 3.24 um deep into the core for its port
  buffer.

.. image:: spares.png
   :width: 300

The picture (``make spares-picture``, run 33) marks each group in red over
the die and the macros. The grid of 18 um fills the open area. One line of
groups stands east of the store column's band, one down the accumulator
channel between the line buffers, and a few groups beside the correlator
flanks and along the north edge fill what the grid leaves out of reach.
Every point of every row lies within 14.147 um of a group centre.

The groups take 145.2 um2. Placed utilization with scan rises from 52.52% to
52.98%, which is 307 of the 312 um2 that the frozen core allows over release
1.0 (section Release 2.0, Area). Little is left for a later RTL change that
adds cells, about 5 um2 at global placement.
