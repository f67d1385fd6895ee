rxcorr clock trees
==================

The slice has four clock trees. clk_f enters on the south edge and clocks the
beamformer read side and the correlator. clk_h and clk_q come from the divider
next to the clk_f pin and pass the test bypass muxes, and clk_ring comes from
its own port through the third mux. The slice plan (Clocking, Clock trees)
sets the targets, which we restate here:

- insertion delay at most 350 ps on clk_f and 420 ps on clk_h and clk_q,
  counted from the clk_f port, at the slow corner;
- skew at most 80 ps within each clock, and between clk_f, clk_h and clk_q at
  the registers that cross between them;
- both in the functional mode and in shift mode, where every register runs on
  clk_f through the bypass.

Release 2.0 keeps these targets at 1.28 GHz, because they are set in
picoseconds and not as parts of a period. Its trees are built anew to them on
the new layout. The register counts and measured figures in this note are
from release 1.0 at 1.125 GHz, and the ECO of release 1.1 kept those trees.

========= ========= ================ ==================================
Tree      Registers Clock gates      Macro clock pins
========= ========= ================ ==================================
clk_f     3,934     none             9 (beamformer read, correlator)
clk_h     2,950     none             none
clk_q     4,171     9 (demodulator)  6 (beamformer write, line buffers)
clk_ring  625       none             none
========= ========= ================ ==================================

Root
----

A root buffer (BUFx16f, SLVT) stands beside the clk_f pin. It drives the two
divider registers, the three test delay chains and the trunk of the clk_f
tree, so the divided clocks start ahead of the clk_f tree rather than at one
of its leaves.

Before the trees are built we gather the divider, its next-state logic, the
delay chains and the three muxes beside the pin and fix them there. Two
things in the synthesized netlist needed a change:

- The inverter after each divider register also fed the divider's own next
  state, and placement had buffered that net across the die, which put about
  400 ps between the register and its mux. Each mux now takes its own SLVT
  inverter straight from the register, and the buffers that only led to the
  mux are removed. The function is unchanged.
- The divider registers and the muxes are swapped to SLVT. The delay from the
  root to a mux output sets how much later the divided trees start, and clk_f
  is padded by that much, so every picosecond here is saved on all trees.

Trees
-----

The tree builder runs once for all clocks with SLVT buffers (BUFx4 to BUFx16f)
and no inverters, a BUFx16f at each root and at most 100 um between trunk
buffers. The divided trunks run from the pin to the middle of the die, and
these two settings took about 25 ps off them against the defaults. The divider
registers, the delay chains and the 15 macro clock pins are taken off their
nets during the build. Left on, the divider would sit at a leaf of clk_f, and
the builder would follow the delay chains and balance the divided clocks
through the test path, which is not the functional one. The skew limit is set
to zero, which also keeps the later timing repair from reworking the trees.

Each macro clock pin then gets its own copy of the leaf buffer nearest to it,
driven from that leaf's input. The pin so sees the latency of the registers
around it, and the leaf keeps its load. Hanging the pins straight on a leaf
made that leaf up to 35 ps late, with its registers.

Each copy stands in the row beside its pin, over the core ground strap
nearest to the pin outside the macro's halo. Until release 2.0 the copies
stood at the end of the row by the halo. At the power of the grade the stage
2 copy there drew its current along 3.7 um of M2 rail from the nearest
ground strap and reached 1.90% on VSS (run 25). On the straps the copies
stand about 3 to 4 um from their old sites, and the macro clock latencies
stayed within 2 ps of their old values (315.6 ps at the stage 1 macro at SS,
run 26).

From release 2.2.2 every tree buffer is centred over its nearest core ground
strap in the same way before the tree is legalized. In the channels beside
the macros the strap in the halo is cut, and a BUFx16f leaf 4 um from the
nearest ground strap set a drop of 1.70% on VSS (run 44). With all 397 tree
buffers on the straps the drop is 1.12% on VSS and 1.25% on VDD, set by a
macro again (run 45).

Clock wires are estimated on M5 (set_wire_rc -clock -layer M5) and routed on
M4 to M7.

Balance
-------

After the build we measure the mean register latency of clk_f, clk_h and
clk_q at the slow corner and pad the early trees at their roots with BUFx2
SLVT cells until each reaches the latest one, within half a pad (about
7 ps). clk_f takes its pads between the root buffer and its trunk, so the
divider stays ahead of them. clk_ring is asynchronous in the functional mode,
but it is built to the same latency from its own port, so that the ring ports
see the insertion of the core's ports. Its pads are RVT BUFx2 cells ahead of
the mux's functional input, where shift mode does not pass.

In shift mode each divided clock and clk_ring come from clk_f through their
delay chain and the mux's test input. We balance that mode without touching
the functional one:

- a chain that is longer than the divider path is swapped to a faster flavour
  (LVT, then SLVT);
- a chain that is shorter is padded ahead of the mux input.

The ring chain has a single stage in the synthesized netlist where the RTL
asks for four, and takes seven pads to meet clk_f.

The tree cells made by hand (root buffer, pads, macro leaf copies, divider
inverters) and the root cells are marked fixed and untouchable, since the
timing repair would otherwise size, move or remove them as plain logic. In an
earlier run without the marks the clk_ring mux ended next to the ring
registers, 185 um from the pin, and the ring tree came 42 ps early in shift
mode.

Timing repair
-------------

Once the trees stand, the functional SDC is read again, so that the port
budgets count from the trees' mean arrival, and the shift SDC beside it.
Setup and hold are repaired over four scenes: each mode at the slow corner
(SS, 0.63 V, 100 C) and the fast corner (FF). Shift mode must be loaded for
the hold repair to see the scan paths and the ports that only that mode
times.

Before the repair every port that switches (all but the clock ports and
test_mode) gets a BUFx4 where it still meets logic, 133 ports in the current
netlist, and the port buffers are kept through the repairs, which would
otherwise take some of them out.

Hold is repaired only at the ends that miss the margin: 5 ps after the tree
and 15 ps on global routes, since the extracted layout came out up to 6 ps
below the estimate there. In a trial run, padding every end to the margin
instead took about 4,500 hold buffers against 2,200, for under 3 ps more hold
slack at the end.

Macro input hold
~~~~~~~~~~~~~~~~

The macros have a single Liberty view, typical (TT, 0.7 V, 25 C), and the
flow and sign-off read it at every corner. At FF the registers and the tree
around a macro are timed with fast cells, while the macro's own hold
requirement stays the typical one. All six masters state the same figures:

=============================== ==================================
Item                            Typical view, every master
=============================== ==================================
Hold, each input                50 ps, flat over both slew indices
Setup, each input               50 ps, flat over both slew indices
Input pin capacitance           5 fF (clock pins 25 fF)
Clock to read data              218 ps
=============================== ==================================

A memory's hold requirement is the internal clock delay to its input
latches less the internal data delay to them, plus the latches' own hold.
The view does not say how the 50 ps splits, so we bound its change at FF
by the whole requirement times the speed-up of the kit's cells. The ratios
below are FF delay over TT delay, averaged over 10 to 40 ps input slew and
1.4 to 5.8 fF load:

=================== ===== ===== =====
Arc                 RVT   LVT   SLVT
=================== ===== ===== =====
BUFx2, A to Y       0.75  0.77  0.80
INVx2, A to Y       0.75  0.76  0.78
NAND2xp5, A to Y    0.75  0.76  0.78
AO22x1, A1 to Y     0.74  0.76  0.79
DFFHQNx1, CLK to QN 0.72  0.75  0.78
SDFHx1, CLK to QN   0.72  0.75  0.78
=================== ===== ===== =====

The lowest ratio, 0.72, is that of the RVT registers, which launch most
paths into the macros (the netlist is 96% RVT). The requirement can
therefore move by up to (1 - 0.72) x 50 = 14 ps at FF, and the macro
inputs (data, address and enables, 1,022 pins) are repaired to 14 ps more
than the other ends. The SDC's 10% macro derates do not cover this, because
they act on the read arc and not on the check.

================= ========== ============
Hold repair       Other ends Macro inputs
================= ========== ============
After the tree    5 ps       19 ps
On global routes  15 ps      29 ps
================= ========== ============

During each hold repair the 15 macro clock pins carry a hold uncertainty
of 22 ps, the clock's own 8 ps plus the 14 ps. An uncertainty on a pin
replaces that of its clock for the checks at that pin's cell, so only the
macro input checks move, and setup is untouched. It is removed right after
the repair, and neither the SDCs nor the SDC that the finish writes carry
it. One BUFx2 adds about 24 ps at FF in front of a 5 fF pin, so an input
short of the margin needs about one buffer more, well within the room for
five that the floorplan keeps beside each pin edge (rxcorr floorplan,
Keep-outs).

Hold repair does not check slew. In the first trial of run 12 it put a weak
buffer (HB1xp67) in front of the read enables of two beamformer stores,
36 um apart, and that net reached 335 ps at SS against a 320 ps limit. A
repair of slew and capacitance now follows the hold repair on global
routes, and it resized that one buffer.

The setup requirement of the view is typical too. Scaled with the cells it
would grow by about (1.47 - 1) x 50 = 23 ps at SS. At 1.125 GHz each macro
input had at least 463 ps of setup slack, and no setup margin is added. The
shorter periods of release 2.0 take at most 417.6 ps of that slack on a clk_q
path (430.6 ps of period less 12.9 ps of uncertainty) and 104.4 ps on a clk_f
path. On a layout like that of release 1.0 this would still leave at least
45 ps against the 23 ps.

Measured figures
----------------

The figures below are from run 08, the committed flow rebuilt with 4 threads
from a clean folder. They come from the routed and extracted layout, with one
parasitic extraction for both corners (the kit's rules have a single model).
Latency is the mean of early and late arrival at each register's clock pin,
counted from the clk_f port (clk_ring from its own port), without derates.

============ ====== ========= ========= ========= ========
Clock        Corner Min (ps)  Mean (ps) Max (ps)  Spread
============ ====== ========= ========= ========= ========
clk_f        slow   284.4     288.2     291.9     7.6
clk_f        fast   177.1     181.7     185.7     8.6
clk_h        slow   300.3     302.1     304.4     4.1
clk_h        fast   190.5     193.1     195.2     4.7
clk_q        slow   288.3     293.0     298.6     10.2
clk_q        fast   180.9     185.9     188.7     7.8
clk_ring     slow   312.4     313.9     315.3     3.0
clk_ring     fast   185.0     187.0     188.4     3.4
============ ====== ========= ========= ========= ========

The crossing figure is the widest gap between any register of one clock and
any of the other, either way round, so it bounds every crossing between them.

============= ========== ==========
Clocks        Slow (ps)  Fast (ps)
============= ========== ==========
clk_f, clk_h  20.0       18.1
clk_f, clk_q  14.2       11.6
clk_h, clk_q  16.1       14.3
============= ========== ==========

In shift mode all 11,681 scan registers are on clk_f. Their latency runs from
284.4 to 300.8 ps at the slow corner (16.4 ps) and from 177.1 to 195.3 ps at
the fast corner (18.2 ps).

The project's clock check reads the same layout with the SDC's derates and
reports the latest arrival at 299.2 ps (clk_f), 313.6 ps (clk_h), 309.6 ps
(clk_q) and 323.3 ps (clk_ring) at SS, against the limits of 350 and 420 ps.

The timer's own skew report (report_clock_skew) shows more on clk_f and clk_q,
for two structural reasons. The divider registers are clk_f sinks at the root
(about 25 ps against 300 ps for the tree), so the path from the core reset to
the divider load shows 300 ps of skew, which the plan intends. The clock gates
of clk_q sit one level above their registers, so their gating checks show
about 190 ps. Neither is skew between registers.

================= ========== ==========
Scene             Setup (ps) Hold (ps)
================= ========== ==========
func, slow        +47.5      +37.2
func, fast        +350.9     +7.9
shift, slow       +5432.2    +27.8
shift, fast       +6051.5    +6.9
================= ========== ==========

=========================== =================================
Item                        Result
=========================== =================================
Global route overflow       0
Router check                0 violations
Antenna check               0 (the kit states no rules)
Reserved M7 tracks used     none
Clock tree cells            394
Hold buffers                2,683
Utilization                 54 %
=========================== =================================

Hold at the fast corner is the thinnest margin. At global route it read
-1.3 ps before the repair and +15.0 ps after it; the extracted layout then
loses about 7 ps.

With 4 threads the tree and its repair took 144 s, routing 68 s (16 s global,
37 s repair, 15 s detailed) and the finish 49 s.

Views
-----

The top places sixteen slices and times them from a timing model of the
slice and a stand-alone SDC. Both are written from the routed layout with
the flow's extraction, and ``make views`` builds them.

================================ ============ ==============================
File                             Corner       Use at the top
================================ ============ ==============================
``rxcorr_slow.lib``              SS, 100 C    setup
``rxcorr_fast.lib``              FF           hold
``rxcorr_typical.lib``           TT           sign-off's typical checks
``rxcorr_MODE_CORNER.sdc``       each         the slice's constraints, func
                                              or shift, with plain port delays
``rxcorr_func_CORNER_model.sdc`` each         the same constraints on the
                                              model's ports
================================ ============ ==============================

The top needs the typical model only where sign-off judges at TT, which is
the clock slew at the clock pins and the power. Setup and hold use the slow
and the fast model.

Timing models
~~~~~~~~~~~~~

Each model is written in a session with its one corner loaded. With both
corners loaded, the fast model took the slow clock-to-output. The models are
of the functional mode, with ``test_mode`` and ``scan_en`` held low, so these
two ports carry no arcs.

- The models are written from the functional SDC without its
  ``set_driving_cell``. With it, every arc would also count the BUFx4 at the
  clock port, about 25 ps. The top puts its own drivers on the instance.
- The setup and hold checks carry the block's 5% derates, but the
  clock-to-output arcs are nominal. The top's plain cell and net derates
  must therefore reach the instance, and no check derate may be set on it.
- Every arc relates to clk_f or clk_ring. The clk_h and clk_q ports have
  their checks and arcs on clk_f, and the top must declare the divided
  clocks on the instance's clk_f pin with their own waveforms. Each port is
  then cut from the clocks it does not reach inside the block, as listed at
  the end of the model's SDC. In the functional mode the scan chains cross
  between clk_f and clk_q, so ``scan_in[6]`` and ``scan_out[5]`` belong to
  clk_f and the other scan ports to clk_q.
- ``rst_n`` and ``ring_rst_n`` have setup arcs that include the clock
  latency of their synchronizers, while the SDC bounds them from the port
  with ``-ignore_clock_latency``. Through the model these bounds read 169 to
  264 ps too good. They lie wholly inside the block and are judged by the
  block's own sign-off.
- No port arc rests on the macros' typical-only views. At SS no constrained
  path from an input or to an output passes any of the 1,609 macro pins.
  The clock ports reach the 15 macro clock pins, but no port path starts or
  ends at a macro.

Stand-alone SDC
~~~~~~~~~~~~~~~

The mode SDCs take their port budgets from the mean clock arrival through
sign-off's SDC procedures, which the top cannot run. ``scripts/handoff_sdc.tcl``
reads the mode SDC on the routed layout in sign-off's timer, one mode and
corner a session, and writes it out with the port delays as plain numbers.
Clocks, case analysis, uncertainty, derates, drivers, loads and every
exception stay as they are, with their comments.

Each delay counts from the ideal rising edge of its clock at the block's
clock port, so clk_q's delays include the divider ahead of the clk_q mux
(``-source_latency_included``). An input delay is the budget plus the
arrival at the mean register, late for ``-max`` and early for ``-min``. An
output delay follows sign-off's timer, which takes the late arrival at the
reference register for setup and the early one for hold. For a clk_q output
it counts the divider early for setup and late for hold. Against the early
arrival, the setup budgets of the outputs would be 27 ps (clk_q), 44 ps
(clk_f) and 48 ps (clk_ring) tighter at SS.

=========== ================= ================= =================
Clock       SS late, early    FF late, early    TT late, early
=========== ================= ================= =================
clk_q       316.8, 269.0      200.2, 171.5      241.2, 204.7
(divider)   118.5, 98.2       69.0, 57.8        86.3, 71.9
clk_f       309.9, 266.3      194.5, 168.6      234.7, 202.6
clk_ring    338.2, 290.0      200.6, 173.3      249.2, 214.8
=========== ================= ================= =================

The table gives the functional mode's folded arrivals in ps. In shift mode
clk_f's are 313.7 and 269.9 at SS. The file of each corner holds at that
corner alone.

Sign-off credits the clk_q ports with the reconvergence through the divider
(20.3 ps at SS, 11.2 ps at FF, 14.4 ps at TT), and the stand-alone SDC gets
the same credit. The model cannot, since the divider sits inside it, so the
top reads the clk_q ports that much worse. Through the model the thinnest
port margins are the hold of the ADC inputs (8.7 ps) and of the scan inputs
(8.5 ps) at FF.

Check
~~~~~

``make check-views`` times the worst port of each group in sign-off's
timer. It compares the stand-alone SDC with the mode SDC on the flat layout,
with and without the reconvergence credit, in both modes. Both must agree
within 0.1 ps and be read with no warning. It then compares each model,
in a top of its own with its SDC, with the flat timing without the credit,
by group and, from release 2.0 on, port by port. They must agree within
5 ps. This is far above the interpolation error of
the model's tables, under 1 ps here, and below the 8 ps hold uncertainty, so
an arc that is off by part of a hold margin fails. The reset bounds are
printed and not judged. The check then times a copy of the slow model whose
``div_sync`` setup arc is scaled by 1.2 (``tests/cases/views_scaled_arc``),
which the check must refuse. It does, by 18.7 ps.

On the run 08 layout the stand-alone SDC agreed with the mode SDC within
0.01 ps everywhere. The model against flat timing, worst slack in ps:

========= ====== ========= ====== ========= ====== ========= ======
Group     Check  SS flat   Model  FF flat   Model  TT flat   Model
========= ====== ========= ====== ========= ====== ========= ======
adc       setup  1599.95   +0.28  1723.55   +0.12  1682.63   +0.18
adc       hold   42.64     -0.03  8.74      -0.08  20.22     -0.05
firing    setup  1267.47   +0.28  1385.62   +0.13  1345.37   +0.17
firing    hold   66.73     -0.06  21.00     -0.06  37.04     -0.06
div_sync  setup  248.10    +0.11  352.33    +0.05  315.41    +0.06
div_sync  hold   70.34     -0.27  20.85     -0.13  39.53     -0.14
envelope  setup  1386.37   +0.02  1512.96   -0.13  1469.45   -0.20
envelope  hold   135.04    +0.06  59.45     +0.05  88.40     +0.15
ring_in   setup  4649.61   -0.61  5185.65   -0.22  4998.01   -0.24
ring_in   hold   55.86     -0.58  14.89     -0.06  30.72     -0.81
ring_out  setup  5509.43   -0.30  5609.93   -0.34  5573.37   -0.41
ring_out  hold   135.76    -0.26  60.77     -0.15  87.76     -0.04
scan_in   setup  238.46    +0.27  366.38    +0.10  322.35    +0.13
scan_in   hold   48.97     -0.12  8.52      -0.12  24.51     -0.14
scan_out  setup  344.42    -0.29  458.43    -0.21  417.62    -0.14
scan_out  hold   139.09    +0.02  64.03     -0.17  90.81     -0.08
resets    setup  365.01    +264.3 602.13    +169.0 521.09    +202.3
========= ====== ========= ====== ========= ====== ========= ======

The model column is the model's slack less the flat one. Shift mode has no
model. Its port budgets leave over 5.4 ns of setup slack, and the
stand-alone shift SDC serves with the slice's netlist.

These slacks are from release 1.0 at 1.125 GHz. Release 2.0 keeps the port
budgets in nanoseconds. On the same layout each setup slack at SS would fall
by the cut in the period of its clock less the cut in its setup uncertainty.
That is 104.4 ps for a clk_f port (107.64 ps less 3.23 ps) and 417.6 ps for a
clk_q port (430.56 ps less 12.92 ps). The estimate column below was made
before the release 2.0 layout, and the last columns are the flat timing at
SS with the mode SDC of run 27 and of run 30, the signed-off layout.

========= ======= ============== ============== ============== ==============
Group     Clock   1.125 GHz (ps) 1.28 GHz (ps), 1.28 GHz (ps), 1.28 GHz (ps),
                                 estimate       run 27         run 30
========= ======= ============== ============== ============== ==============
div_sync  clk_f   248.1          144            162.0          154.3
firing    clk_q   1,267.5        850            880.4          896.1
envelope  clk_q   1,386.4        969            977.2          924.3
adc       clk_q   1,600.0        1,182          1,198.5        1,203.4
========= ======= ============== ============== ============== ==============

On run 27 the model agreed with flat timing within 0.51 ps in every group
but one. The hold arc of ``ring_in_valid`` was pessimistic by 6.23 ps at
SS, 3.36 ps at TT and 1.03 ps at FF (model 52.65 ps against 58.88 ps flat
at SS). With every derate at 1.0 the gap stays (run 31), so the derates are
not counted twice. It is the model writer's: on run 27's layout that one
rising hold arc was 11.5 ps over flat timing at every data slew.

On run 30, the signed-off layout, every group agrees within 4.32 ps, but
port by port the writer's errors sit on other ring inputs. The check fails
there, and the miss stands in the pending list:

=================== ====== ======== ======== ========
Port                Check  Corner   Flat     Model
=================== ====== ======== ======== ========
``ring_in_data[1]`` hold   SS       69.85    -9.80
``ring_in_data[0]`` hold   SS       79.89    -6.63
``ring_in_data[1]`` setup  SS       5,103.65 -5.48
``ring_in_data[0]`` setup  SS       5,041.68 -5.38
``ring_in_data[2]`` setup  SS       5,132.82 -5.35
``ring_in_data[1]`` hold   TT       41.45    -7.25
=================== ====== ======== ======== ========

Each of these gives the top less slack than the block has.
``make check-view-side`` holds that: every arc over the tolerance must lie
on the safe side. Every other port agrees within 2.8 ps.

Release 2.1 was checked the same way. The first layout with spare cells
(run 33) ran ``div_sync`` on a 101 um wire from its pin to a hold buffer,
and its model read that port's hold at SS 5.06 ps optimistic, which the
safe-side check refused (run 34). The model carries only a pin capacitance,
so the wire's resistance, which slows the input driver in flat timing, is
lost. Since run 35 the clock tree stage puts an input's buffer at its pin
when its loads stand more than 10 um away. On run 35's layout (run 36)
``div_sync`` agrees within 5 ps, its setup slack at SS is 143.2 ps flat, and
only the hold arcs of ``ring_in_data[0]`` and ``ring_in_data[1]`` are over
the tolerance, all pessimistic, by up to 37.52 ps (SS, bit 1). In flat
timing bit 1 reaches its register through an inverter that repair left
driving 6.9 fF at a 108 ps slew, but why the model writer's arc comes out so
much shorter was not found.

The ring ports and shift mode run at 100 MHz as before, and hold does not
depend on the period. The reset bounds shrink with the clk_f period, to
781.25 ps for ``rst_n`` and 4781.25 ps for ``ring_rst_n``.
