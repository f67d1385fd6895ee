rxcorr integration notes
========================

The SoC places sixteen copies of ``rxcorr`` side by side, each beamforming
its own eight-element sub-aperture. These notes give what the top needs to
place, feed, clock, reset, chain and time them. The ports and registers are
specified in the interface specification. ``make handoff`` builds the
hand-off views of release 2.2.2 from the sources into
``build/rxcorr/handoff``. The views of the earlier releases are built from
their release commits, which the README names. Each measured figure names
the run that gave it in the run records. Each release changes only what its
section below lists against the release before it.

Placing the slice
-----------------

+-----------------------------+---------------------------------------------+
| Item                        | Value                                       |
+=============================+=============================================+
| Die                         | 148.014 x 220.860 um, origin at the lower   |
|                             | left corner                                 |
+-----------------------------+---------------------------------------------+
| Core                        | 145.854 x 218.700 um at (1.080, 1.080)      |
+-----------------------------+---------------------------------------------+
| Orientation                 | R0 as built; the abstract gives no symmetry |
+-----------------------------+---------------------------------------------+
| Routing inside the slice    | M1 to M7, with every third M7 track left    |
|                             | free                                        |
+-----------------------------+---------------------------------------------+
| Power                       | VDD and VSS on M9 straps, 27 each           |
+-----------------------------+---------------------------------------------+

Pins sit on the die edge on M4 (west, east) and M5 (north, south), on their
layer's tracks. The generated pin order (``pin_order.tsv`` in the hand-off
folder) lists every pin with its edge, layer and centre.

+---------+-----------------------------------------------------------------+
| Edge    | Pins                                                            |
+=========+=================================================================+
| West    | ``adc_data``, ``adc_valid`` (y = 41.0 to 179.9 um)              |
+---------+-----------------------------------------------------------------+
| North   | ``fire_start``, ``fire_second``, ``ring_rst_n``, ring in and    |
|         | out (x = 12.7 to 74.0 um)                                       |
+---------+-----------------------------------------------------------------+
| East    | ``env_*`` (y = 193.8 to 217.8 um)                               |
+---------+-----------------------------------------------------------------+
| South   | scan ports, ``scan_en``, ``test_mode``, ``rst_n``, ``div_sync``,|
|         | ``clk_f`` (x = 54.54 um), ``clk_ring`` (x = 58.52 um)           |
+---------+-----------------------------------------------------------------+

Both the west and east edges carry pins, so the slices cannot abut side by
side: the top leaves a channel between neighbours for the ADC and envelope
wiring. The ring pins on the north edge let the top chain the slices along
the top of the array.

M7 reservation
~~~~~~~~~~~~~~

In block coordinates the M7 tracks lie at x = 0.016 + 0.064 k um. The tracks
with k mod 3 = 2, at x = 0.144 + 0.192 m um, carry no shape of the slice, so
the top can run vertical buses there across the whole slice. The abstract
obstructs M7 only in strips around the slice's own tracks, each ending
0.048 um from a reserved track, and the floorplan check refuses an abstract
that covers one.

The die width of 148.014 um is not a whole multiple of the 0.192 um period.
The slice pitch, die width plus channel, should be such a multiple, so that
the reserved tracks of every slice fall on one grid of the top.

Power
~~~~~

VDD and VSS are 1.6 um M9 straps at a pitch of 5.376 um, VSS first at
x = 3.28 um and VDD 2.688 um to its east. M8 carries the block's own straps
and is not a pin layer. The top's M9 or its bumps must land on these straps.
The block's static drop was analysed with the straps themselves as sources
at TT and 84.6 mW: 2.34% on VDD and 1.77% on VSS (run 13), against a limit of
3%. The two drops add, so the top's grid and bumps may drop at most 0.66% on
VDD and 1.23% on VSS from the bumps to these straps. The sign-off command
adds the specification's per-macro power to each macro's Liberty power, so
the macros stand for 65.2 of the 84.6 mW (run 15) and the drop is
pessimistic.

At 1.28 GHz a release 2.0 slice will draw about 1.138 times that current
(1.28 / 1.125). With the grid and bumps of the top unchanged, the drop of the
top grows by the same factor, to 0.75% on VDD and 1.40% on VSS. Release 2.0
therefore holds the drop of the slice to 2.25% on VDD and 1.60% on VSS at
the power of the new grade, and the two still add to at most 3% on each rail
(rxcorr floorplan, Release 2.0).

Clocks
------

+-----------+------------------+-------------------------------------------+
| Clock     | Entry            | Insertion from the port, SS (run 13)      |
+===========+==================+===========================================+
| clk_f     | south, 54.54 um  | 300 ps to the latest register             |
+-----------+------------------+-------------------------------------------+
| clk_h     | divided inside   | 314 ps from the clk_f port                |
+-----------+------------------+-------------------------------------------+
| clk_q     | divided inside   | 309 ps from the clk_f port                |
+-----------+------------------+-------------------------------------------+
| clk_ring  | south, 58.52 um  | 323 ps to the latest register             |
+-----------+------------------+-------------------------------------------+

The insertion figures are from release 1.0, and release 1.1 kept them within
2 ps. The trees of release 2.0 are built anew to the same limits (350 ps on
clk_f, 420 ps on clk_h and clk_q).

clk_h and clk_q come from an on-block divider on clk_f, and every port on
them is timed against the mean arrival of their trees. The top must deliver
clk_f to the sixteen slices with its own skew small enough for the
``div_sync`` and envelope budgets below, and clk_ring to them with a skew that
leaves the ring's 4 ns budgets between neighbours. The Liberty views carry the
block's insertion in their arcs, so a top timed from them sees it.

Divider phasing
~~~~~~~~~~~~~~~

``div_sync`` phases both dividers of every slice identically. The top drives
it from a clk_f register, so that all sixteen slices register it on the same
clk_f edge. Its input delay is 0.4 ns at most and 0 at least, against the
clk_f arrival at the slice's port registers. The top sends it as a pulse
of one clk_f cycle, at least 4 clk_f cycles after ``rst_n`` rises, and the
core leaves reset 30 clk_f cycles after the edge that registers it. A ``div_sync``
while the core runs is ignored by the divider and sets ``sync_slip`` unless
the divider was already in that phase.

Resets
------

+------------+------------------------------+--------------------------------+
| Reset      | Least length                 | Order                          |
+============+==============================+================================+
| rst_n      | 4 clk_f cycles low           | then ``div_sync`` 4 clk_f      |
|            |                              | cycles or more after the rise  |
+------------+------------------------------+--------------------------------+
| ring_rst_n | 8 clk_ring cycles low        | any time                       |
+------------+------------------------------+--------------------------------+

Both resets are asynchronous at the ports and enter two-register
synchronizers. The core leaves reset 30 clk_f cycles after the edge that
registers ``div_sync``, on a clk_q edge, and takes an ``adc_valid`` in the
next clk_q cycle. At power-up, both resets are asserted together. The staging
registers are not reset, so the host writes every one of them before the
first apply. An apply sent while the core is in reset is cancelled, so the
host applies once 0xC1 bit 5 (``core_in_reset``) reads 0.

Register ring
-------------

The slices form one 8-bit ring: the host drives ``ring_in_*`` of slice 0,
each slice's ``ring_out_*`` drives the next slice's ``ring_in_*``, and slice
15's output returns to the host. A byte leaves a slice one clk_ring cycle
after it entered.

- The header's hop field is the number of slices still to pass, so the host
  addresses slice k with hop k. Each slice passes the header on with hop
  decremented, and a broadcast header (bit 7) is taken by every slice.
- A read returns the value in the frame's third byte at the ring's end.
- An apply loads the staged set at the next accepted ``fire_start``. The host
  leaves at least 220 ns from the apply header entering slice 0 to the next
  ``fire_start``, or reads ``apply_pending`` of every slice. The ring of
  sixteen simulation loaded all slices at 220 ns, and slice 15 missed a
  firing 140 ns after the header.

Port budgets
------------

The top must meet these at the slice's ports. Delays are against the clock's
mean arrival at the port registers, at SS and FF, with the hold side at 0.

+-------------------------------+-----------+-----------------+--------------+
| Ports                         | Clock     | Input delay     | Output delay |
+===============================+===========+=================+==============+
| ``adc_data``, ``adc_valid``   | clk_q     | 1.6 ns          |              |
+-------------------------------+-----------+-----------------+--------------+
| ``fire_start``,               | clk_q     | 1.95 ns         |              |
| ``fire_second``               |           |                 |              |
+-------------------------------+-----------+-----------------+--------------+
| ``div_sync``                  | clk_f     | 0.4 ns          |              |
+-------------------------------+-----------+-----------------+--------------+
| ``env_*``                     | clk_q     |                 | 1.8 ns       |
+-------------------------------+-----------+-----------------+--------------+
| ring in and out,              | clk_ring  | 4 ns            | 4 ns         |
| ``ring_rst_n``                |           |                 |              |
+-------------------------------+-----------+-----------------+--------------+
| scan ports, shift mode        | clk_f     | 3 ns            | 3 ns         |
+-------------------------------+-----------+-----------------+--------------+

The clk_q ports are sampled and launched on clk_q rising edges, which are
every fourth clk_f rising edge after ``div_sync`` has phased the divider.

The budgets are given in nanoseconds and are the same in all releases, and
the shorter periods of release 2.0 leave the slice less time. An input budget
leaves the slice the rest of the period from the port to the first register,
and an output budget leaves it the rest from the clock to the port.

+-------------------------------+-----------+-----------------+-----------------+
| Ports                         | Budget    | Left, release   | Left, release   |
|                               |           | 2.0             | 1.x             |
+===============================+===========+=================+=================+
| ``adc_data``, ``adc_valid``   | 1.6 ns    | 1,525 ps of     | 1,955.6 ps of   |
|                               |           | 3,125 ps        | 3,555.6 ps      |
+-------------------------------+-----------+-----------------+-----------------+
| ``fire_start``,               | 1.95 ns   | 1,175 ps of     | 1,605.6 ps of   |
| ``fire_second``               |           | 3,125 ps        | 3,555.6 ps      |
+-------------------------------+-----------+-----------------+-----------------+
| ``div_sync``                  | 0.4 ns    | 381.25 ps of    | 488.9 ps of     |
|                               |           | 781.25 ps       | 888.9 ps        |
+-------------------------------+-----------+-----------------+-----------------+
| ``env_*``                     | 1.8 ns    | 1,325 ps of     | 1,755.6 ps of   |
|                               |           | 3,125 ps        | 3,555.6 ps      |
+-------------------------------+-----------+-----------------+-----------------+
| ring in and out               | 4 ns      | 6 ns of 10 ns   | 6 ns of 10 ns   |
+-------------------------------+-----------+-----------------+-----------------+

``div_sync`` leaves the slice the least time. Its setup slack at SS fell
from 248.1 ps in release 1.0 to 154.3 ps in release 2.0 (run 30, clock tree
notes, Views).

Test mode and scan
------------------

``test_mode`` high bypasses the divider and the ring clock: every register
then runs on clk_f, which is the test clock at 100 MHz in shift mode.
``scan_en`` high shifts the eight chains from ``scan_in[7:0]`` to
``scan_out[7:0]``. In release 2.0 chains 0 and 4 hold 1,464 registers and
pass the bits unchanged, and chains 1 to 3 and 5 to 7 hold 1,465 and give
the complement of the bit shifted in. Release 1.0 had 1,460 on chains 0 to
6 and 1,461 on chain 7. The divider registers are not on the chains, and the scan check flushes
every chain on the final netlist.

Views
-----

The hand-off folder holds the GDS, the abstract, the netlist with its SPEF,
Liberty models at SS, FF and TT, the stand-alone SDC of each mode and corner
with the model's boundary SDC, the pin order, and the crossing-skew and
netlist-latency reports. The clock tree notes (Views) describe the models
and the SDC. The points that the top must follow:

- Time setup from the SS model and hold from the FF model. The TT model
  serves only checks made at TT (clock slew, power).
- The models carry no driving cell. The top's own drivers and its plain
  cell and net derates act on the instance, and no check derate may be set
  on it. The setup and hold arcs already hold the block's 5% derate (early
  0.95, late 1.05), while the clock-to-output arcs are nominal, so the top
  derates those with its own ``set_timing_derate -cell_delay`` and
  ``-net_delay`` and leaves ``-cell_check`` at 1.0 (run 31).
- Every arc relates to clk_f or clk_ring. The top declares clk_h and clk_q on
  the instance's clk_f pin with the block's edges ({1 3 5} and {1 5 9}) and
  cuts each port from the clocks it does not reach, as the boundary SDC
  does.
- In releases 1.0 and 1.1 the models agreed with flat timing of the routed
  layout within 1 ps for every port group at all three corners (``make
  check-views``, tolerance 5 ps). The clk_q ports lose the 20 ps (SS) of
  reconvergence credit that the flat timing gives through the divider, so
  the models are that much pessimistic there. Release 2.0 is judged port by
  port as well (below).
- The bounds on ``rst_n`` and ``ring_rst_n`` to their synchronizers lie
  inside the block and are not modelled.

Release 1.1
-----------

Release 1.1 adds the channel mute register 0x82 (interface specification,
Channel mute) and is built as an ECO on release 1.0's routed database (ECO
notes). For the top it changes these points and nothing else:

- The ports, pin shapes, pin order, outline, macros, power grid and M7
  reservation are release 1.0's, which the ECO's frozen check confirms. The
  abstract is the same, so a top floorplanned for release 1.0 takes release
  1.1 unchanged.
- The host writes 0x82 with the rest of the staging set, and again after
  every ring reset before it applies, since the ring reset clears the staged
  mask but not the active one. A host that never writes 0x82 sees release
  1.0's behaviour.
- The scan chains hold 1,465 registers (chains 0 to 5), 1,460 (chain 6) and
  1,464 (chain 7).
- The timing views, netlist, SPEF and reports are those of the ECO layout
  (run 19 for the figures).

Release 2.0
-----------

Release 2.0 has the function of release 1.1 at a speed grade of 1.28 GHz. It
is built as a new full layout from RTL (slice plan, Release 2.0). Nothing
changes at the pins. The ports, pin shapes, pin order, outline, macro sites,
M8 and M9 grid and M7 reservation are those of release 1.1, and a top
floorplanned for release 1.1 takes release 2.0 in the same slots. The
register map, the ring frames and the mute are also unchanged. For the slice
array it changes these points and nothing else:

- clk_f runs at 1.28 GHz (781.25 ps), clk_h at 640 MHz, clk_q at 320 MHz and
  the ADC at 80 MSPS. clk_ring and the test clock stay at 100 MHz, and the
  port budgets stay in nanoseconds (Port budgets). The stand-alone SDCs carry
  a setup uncertainty of 23.44 ps on clk_f, 46.88 ps on clk_h and 93.75 ps on
  clk_q, and a hold uncertainty of 8 ps.
- The latency is 184 clk_f cycles beyond the code length and beam delay, as
  in release 1.1, in every bench run and in the netlist at two
  reset-to-``div_sync`` offsets (run 30). The RTL changes of release 2.0
  add no cycle. In time it is 143.75 ns at 1.28 GHz, against 163.6 ns in
  release 1.1, and the scan converter aligns the slices by the cycle count.
- The power per slice is 96.0 mW at TT on the bench's workload (run 30),
  against 84.7 mW in release 1.1. Of it 74.1 mW are the macros, taken at
  their Liberty power plus the specification's 4.56 mW per line buffer and
  3.42 mW per other macro.
- The static drop is split anew at the new current. The slice holds 2.25% on
  VDD and 1.60% on VSS and leaves the top 0.75% and 1.40% (Power). Run 30
  drops 1.25% on VDD and 1.21% on VSS.
- The scan chains are stitched anew on the new layout as eight chains
  balanced by location, as in release 1.0. They hold 1,464 registers (chains
  0 and 4) and 1,465 (chains 1 to 3 and 5 to 7), 11,718 in all (runs 27 and
  30).
- The timing views, netlist, SPEF and reports are those of the release 2.0
  layout.
- The model writer gives a few ring input arcs less slack than flat timing,
  beyond the view check's 5 ps (runs 30 and 31). At SS the hold of
  ``ring_in_data[1]`` reads 60.05 ps in the model against 69.85 ps flat and
  that of ``ring_in_data[0]`` 73.26 against 79.89 ps, and the setup of
  ``ring_in_data[0]`` to ``ring_in_data[2]`` 5.4 ps less. At TT the hold of
  ``ring_in_data[1]`` reads 34.20 against 41.45 ps. Every such error lies on
  the safe side, which ``make check-view-side`` holds, so a top timed on the
  models is never optimistic there. A top whose ring hold fails on the model
  by less than these figures should be judged in flat timing. Every other
  port agrees within 2.8 ps (``div_sync``) and most within 0.5 ps.

Release 2.0 is timed and judged at 1.28 GHz only. A release 2.0 slice should
also run at 1.125 GHz, because every period is then longer, the port budgets
and hold are unchanged and the cycle ratios are the same. This follows from
reasoning, not from a sign-off run.

Release 2.1
-----------

Release 2.1 is release 2.0 laid out again with spare cells for a later
metal-only fix (slice plan, Release 2.1). The RTL, the constraints, the
ports, pin shapes, pin order, outline, macro sites, M8 and M9 grid and M7
reservation are release 2.0's, and a top built for release 2.0 takes it in
the same slots. For the slice array it changes these points and nothing
else:

- The layout holds 83 groups of 15 spare cells, 1,245 cells and 145.2 um2,
  named ``spare_NNN_ROLE`` (``NNN`` the group from 000 to 082, ``ROLE`` one
  of ``flop_a``, ``flop_b``, ``tie_lo``, ``tie_hi``, ``inv_1``, ``inv_2``,
  ``buf_2``, ``buf_4``, ``nand2``, ``nor2``, ``aoi21``, ``oai21``,
  ``ao22``, ``xor2`` and ``xnor2``). They are in the final, LVS and
  hand-off netlists. Their inputs are tied to their group's tie cells and
  their outputs are open, so they never switch.
- The 166 spare flops (SDFHx1) have their clock pins tied low. Sign-off's
  constraint checks do not report them, and the mode constraints carry no
  exception for them. A timer's ``check_setup`` lists their clock pins as
  unclocked register pins, and a top's own check of the slice's netlist
  will see the same 166 pins. They can be left out by the name pattern
  ``spare_*_flop_*/CLK``. The flops are on no scan chain, so the chains
  keep release 2.0's lengths.
- The spare leakage is 0.133 uW at TT, beside 1.33 mW for the whole block
  (``make spare-leakage``, run 35's netlist).
- The buffer of ``div_sync`` now stands at its pin (run 35). The first
  release 2.1 layout ran that port on a 101 um wire to a hold buffer, and
  the timing model read its hold at SS 5.06 ps optimistic (run 34). Release
  2.0's models were within 2.8 ps there. In release 2.1 the models agree with
  flat timing within 5 ps at every port but ``ring_in_data[0]`` and
  ``ring_in_data[1]``, whose hold arcs the model gives up to 37.5 ps less
  slack (SS, bit 1). Those errors lie on the safe side, as in release 2.0.
- The timing views, netlist, SPEF, reports and figures are those of the
  release 2.1 layout (run 36).

A metal-only fix takes spares by name, wires them in metal and lists them
in a used-spare list, which the spare, endpoint, scan chain and floorplan
checks read (``flow/spares_used.txt`` for release 2.1). A used flop is
stitched into the nearest chain, since it keeps its scan pins, and those
checks then require it clocked and on a chain.

Release 2.2
-----------

Release 2.2 is release 2.1 with the frame status register at 0xC3
(interface specification, Frame status), made in the metal and via layers
alone with release 2.1's spare cells (rxcorr ECO notes). The ports, pin
shapes, pin order, outline, cells and their places, fill, base layers, M6 to
M9 and the clock tree's cells are release 2.1's, so a top built for release
2.1 takes it in the same slots, and the base masks of release 2.1 serve.
For the slice array it changes these points and nothing else:

- A host sees the change only on a read of 0xC3, which returns 0x10 or 0x11
  where release 2.1 returns 0.
- The new masks are M2, V1, V2, M3, V3, M4, V4 and M5
  (``new_masks.txt`` in the hand-off folder). M1 is unchanged as a mask,
  since the pads of the new VIA12s lie inside the spare cells' pin shapes.
- 21 spares are used (``eco/spares_used.txt``): one SDFHx1, four NOR2xp33,
  three OAI21xp5, two AOI21xp5, two AO22x1, two NAND2xp5, one XOR2xp5, one
  XNOR2xp5, three TIEHIx1 and two TIELOx1, in groups 066, 073, 074 and 078.
  The other 1,224 spares are as in release 2.1.
- The used flop, ``spare_074_flop_b``, holds ``frame_cut``. Its clock is
  ``clknet_leaf_5__012293_``, the output net of the clk_ring leaf buffer
  that clocks the frame parser's registers, so clk_ring has 636 sinks.
- 165 spare flops keep their clock pins tied low, one fewer than in release
  2.1. A top's check that leaves them out by ``spare_*_flop_*/CLK`` must
  leave ``spare_074_flop_b/CLK`` in.
- The flop is on chain 4, in front of
  ``u_ring.g_entry[21].g_stored.value[1]``. The chains are:

  +---------+-----------+---------------------------+
  | Chain   | Registers | Bit at ``scan_out``       |
  +=========+===========+===========================+
  | 0       | 1,464     | as shifted in             |
  +---------+-----------+---------------------------+
  | 1 to 7  | 1,465     | complement of the bit     |
  |         |           | shifted in                |
  +---------+-----------+---------------------------+

  Chain 4 held 1,464 registers and passed bits unchanged in release 2.1, so
  a top's patterns for chain 4 change. The chains hold 11,719 registers.
- Timing at the ports is release 2.1's within 0.7 ps, but for
  ``ring_in_data[0]``, whose path to ``ring_out_data[0]`` now passes an XOR2
  and has 3.4 ps more hold slack at FF (33.5 ps). The timing models keep
  release 2.1's pessimistic hold arcs on ``ring_in_data[0]`` and ``[1]``
  (up to 38.1 ps at SS).
- The timing views, netlist, SPEF, reports and figures of the hand-off are
  those of the fix (run 39).

Release 2.2.1
-------------

Release 2.2.1 is release 2.2's function with the apply handshake repaired
for both resets at their least lengths (slice plan, Release 2.2.1), laid out
anew from the RTL. The ports, pin shapes, pin order, outline, macro sites,
M8 and M9 grid and M7 reservation are those of releases 1.1 to 2.2, so a top
built for release 2.2 takes it in the same slots. For the slice array it
changes these points and nothing else:

- Every mask is new. Cells, their places and the clock tree are those of a
  new run of release 2.1's flow (run 41).
- 0xC3 reads 0x20 or 0x21, the layout revision 2 and ``frame_cut``.
- With both resets asserted at once, the core takes no load until its new
  synchronizer shows the ring side out of reset, which is within three
  clk_q edges of the ring's release (interface specification, Resets). A
  host sees the difference only in that a firing right after the core's
  release now always runs with the reset set.
- The handshake repair leaves three faults open (review rows T1 to T3)
  when ``rst_n`` falls late in a running ring reset. Release 2.2.2 removes
  them.
- ``frame_cut`` is an RTL register of the ring stage, so no spare is used.
  The 166 spare flops keep their clock pins tied low, as in release 2.1,
  and a top's check can leave them all out by ``spare_*_flop_*/CLK``.
- clk_ring has 636 sinks. The chains are:

  +---------------+-----------+---------------------------+
  | Chain         | Registers | Bit at ``scan_out``       |
  +===============+===========+===========================+
  | 0, 1, 2, 4,   | 1,465     | complement of the bit     |
  | 5, 6          |           | shifted in                |
  +---------------+-----------+---------------------------+
  | 3, 7          | 1,466     | as shifted in             |
  +---------------+-----------+---------------------------+

  They hold 11,722 registers, so a top's patterns change for every chain.
- The timing models agree with flat timing within 5 ps at every port but
  ``ring_in_data[5]`` and ``ring_in_data[6]``, whose setup arcs at SS read
  5.6 ps less slack, on the safe side. The large pessimistic hold arcs of
  ``ring_in_data[0]`` and ``[1]`` in releases 2.1 and 2.2 are gone.
- The timing views, netlist, SPEF, reports and figures of the hand-off are
  those of the release 2.2.1 layout (run 42).

Release 2.2.2
-------------

Release 2.2.2 is release 2.2.1's function with the apply handshake settled
by the ring reset alone (slice plan, Release 2.2.2), laid out anew from the
RTL. The ports, pin shapes, pin order, outline, macro sites, M8 and M9 grid
and M7 reservation are those of releases 1.1 to 2.2.1, so a top built for
release 2.2 takes it in the same slots. For the slice array it changes
these points and nothing else:

- Every mask is new. Cells, their places and the clock tree are those of a
  new run of release 2.1's flow, with every clock-tree buffer standing over
  a ground strap (run 45).
- 0xC3 reads 0x30 or 0x31, the layout revision 3 and ``frame_cut``.
- The resets need no order and no distance between them. The host rule of
  release 2.2.1 (``ring_rst_n`` held low 30 ns after a fall of ``rst_n``)
  is no longer needed, and the ring accepts an apply, a write and a read in
  its first clk_ring cycle after any reset. An apply frame that the ring
  takes while the core is in reset is cancelled by the core reset, as in
  every release, so the host still applies once ``core_in_reset`` reads 0.
- clk_ring has 636 sinks. The chains are:

  +---------------+-----------+---------------------------+
  | Chain         | Registers | Bit at ``scan_out``       |
  +===============+===========+===========================+
  | 0 to 6        | 1,465     | complement of the bit     |
  |               |           | shifted in                |
  +---------------+-----------+---------------------------+
  | 7             | 1,466     | as shifted in             |
  +---------------+-----------+---------------------------+

  They hold 11,721 registers, so a top's patterns change for every chain.
- The timing views, netlist, SPEF, reports and figures of the hand-off are
  those of the release 2.2.2 layout (run 46).

What rests on estimates
-----------------------

- The SRAM macros have typical Liberty views only. Paths into and out of
  them are timed at every corner on those views, with a 10% derate.
- For the drop analysis the macro power is taken as 4 mW per line buffer
  and 3 mW per other macro at 1.125 GHz, and as 4.56 and 3.42 mW in release
  2.0, scaled with the clock. The worst point is at the smallest correlator
  macro. The sign-off command adds these to the macros' Liberty power, so the
  drop it reports is pessimistic.
- The current of a release 2.0 slice, and with it the split of the drop
  between slice and top, is scaled from release 1.0 by the clock ratio of
  1.138.
- The drop was analysed with the M9 straps as ideal sources.
