Run 26: straps over the small correlator macros
===============================================

Run 25 left the drop at 2.65% on VDD and 2.00% on VSS, both at the stage 1
macro, with the stage 2 macro and the copy of the clock leaf that drives
its clock pins also over the ground rail's 1.60% (run 25).

Over the stage 1 and stage 2 macros the grid now has one more M6 strap
under each M8 strap that crosses the macro, on the M8 strap's net. The M8
straps lie in the gaps between the core's M6 pairs, so the new straps keep
clear of them, and the stacks from the new straps to M8 need no M8 pad of
their own. Each new strap takes a via from every macro M5 strap of its net
it crosses and a V6 and V7 stack every 0.576 um (nine M7 pitches), always
on a free track, which leaves five of every six free tracks open to the
router::

    straps over the small correlator macros
      u_cor.u_stage1.g_delay1.u_ram.u_macro VDD M6 strap at y 128.685: 6 M5 vias, 10 stacks to M8
      u_cor.u_stage1.g_delay1.u_ram.u_macro VSS M6 strap at y 123.285: 6 M5 vias, 10 stacks to M8
      u_cor.u_stage2.g_delay2.u_ram.u_macro VDD M6 strap at y 107.085: 8 M5 vias, 14 stacks to M8
      u_cor.u_stage2.g_delay2.u_ram.u_macro VDD M6 strap at y 96.285: 8 M5 vias, 14 stacks to M8
      u_cor.u_stage2.g_delay2.u_ram.u_macro VSS M6 strap at y 112.485: 8 M5 vias, 14 stacks to M8
      u_cor.u_stage2.g_delay2.u_ram.u_macro VSS M6 strap at y 101.685: 8 M5 vias, 14 stacks to M8
      u_cor.u_stage2.g_delay2.u_ram.u_macro VSS M6 strap at y 90.885: 8 M5 vias, 14 stacks to M8

The copies of clock leaves that drive macro clock pins now stand over the
core ground strap nearest to the pin, outside the macro's halo, instead of
at the end of the row. The stage 1 and stage 2 copies moved about 4 um west
and the stage 3 and 4 copies about 3 um east. The macro clock latencies
stayed within 2 ps (315.6 ps at the stage 1 macro at SS).

Two tries failed first. Doubling the width of every M6 strap to 0.576 um
left 18 grid vias unbuilt at macro edges (10 core M5 to M6, 8 at the
fourth store macro), and the floorplan stage stopped. A macro grid of the
grid generator with M6 straps of its own over the stage 1 macro cut the
core's M6 straps at the grid's edge, leaving them in two pieces across the
die, and 10 of its own vias failed. Neither was taken further.

The same netlist as run 25 was taken to the final layout, with 4 threads
for the floorplan and 6 for the rest, and judged with ``--only ir``:

+------------------------------+--------------+--------------+
| Figure                       | Run 25       | Run 26       |
+==============================+==============+==============+
| Drop VDD                     | 2.652%       | 1.251%       |
+------------------------------+--------------+--------------+
| Drop VSS                     | 2.003%       | 1.393%       |
+------------------------------+--------------+--------------+
| Worst VDD point              | stage 1      | stage 1      |
|                              | macro        | macro        |
+------------------------------+--------------+--------------+
| Worst VSS point              | stage 1      | clk_f trunk  |
|                              | macro        | buffer at    |
|                              |              | (49.0, 113.9)|
+------------------------------+--------------+--------------+
| Setup SS / hold FF (flow)    | +40.6 /      | +40.1 /      |
|                              | +6.9 ps      | +10.1 ps     |
+------------------------------+--------------+--------------+

Both rails are now within the slice's share. The floorplan check's
reservation test first failed on this layout, because it read the second
wiring statement of each supply net as part of the first and drew an M7
wire from 77.22 to 82.64 um. It reads each statement on its own now, and
the case ``reserved_track`` shows it refusing a pad on a reserved track.
DRC and LVS of the new straps were left to the whole sign-off run (run 27).
