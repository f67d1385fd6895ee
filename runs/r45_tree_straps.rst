Run 45: clock-tree buffers over the ground straps
=================================================

Run 44's ground drop of 1.70% is over the specification's 1.60% on VSS.
Both of its worst points are BUFx16f tree buffers in the channels between
the sample-store column and the correlator macros. There the 5.4 um grid of
M5 straps loses the strap that falls into a macro's halo, so a cell beside
the halo draws its current along several microns of M1 and M2 rail to the
strap on the far side. ``clkbuf_leaf_48_clk_f`` stood 4 um from the nearest
ground strap (x 44.58 um), at the top of ``u_cor.u_stage3``. A tree buffer
switches every cycle and draws the largest current of any standard cell, and
its place in a channel is a matter of luck: run 42's worst point was another
BUFx16f in the other channel.

The clock tree stage already stands each macro's leaf copy over the ground
strap nearest to it, for the same reason (run 25). The fix (flow/cts.tcl,
section TREE BUFFERS OVER THE GROUND STRAPS) centres every tree buffer over
its nearest ground strap outside the macros, before the legalization that
follows the tree, and the stage reports the count: 397 buffers. VDD and VSS
straps run in pairs 0.19 um apart, so the buffers sit over both. Placement
is run 44's, and the flow reran from the clock tree stage (8 threads).

+-------------------------------------+-------------------+-------------------+
| Figure                              | Run 44            | Run 45            |
+=====================================+===================+===================+
| Static drop, VDD / VSS (sign-off    | 1.67% / 1.70%     | 1.25% / 1.12%     |
| ``ir`` alone)                       |                   |                   |
+-------------------------------------+-------------------+-------------------+
| Worst point                         | BUFx16f tree      | the correlator's  |
|                                     | buffers           | delay macro       |
|                                     |                   | ``u_stage1``      |
+-------------------------------------+-------------------+-------------------+
| Clock-tree and hold buffers         | 430 and 3,394     | 428 and 3,122     |
+-------------------------------------+-------------------+-------------------+
| Flow's final setup / hold, SS       | +35.6 / +32.7 ps  | +35.2 / +27.6 ps  |
+-------------------------------------+-------------------+-------------------+
| Flow's final hold, FF, func / shift | +10.1 / +8.5 ps   | +10.1 / +10.2 ps  |
+-------------------------------------+-------------------+-------------------+
| Router violations                   | 0                 | 0                 |
+-------------------------------------+-------------------+-------------------+

::

    drop/VDD  1.2489 % (at most 3), 8.74 mV at u_cor.u_stage1.g_delay1.u_ram.u_macro (80.26, 125.376)
    drop/VSS  1.1217 % (at most 3), 7.85 mV at u_cor.u_stage1.g_delay1.u_ram.u_macro (80.26, 125.376)

Overflow after global route repair is 2 tracks on 2 edges. The final DEF's
sha256 starts bf126a6e, the GDS's 6e5e0643.

The drop is now set by the macro's own current, as in releases 2.0 and 2.1,
and is below run 42's 1.49% / 1.35%. The whole sign-off of this layout is
run 46.
