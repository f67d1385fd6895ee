Run 44: reset handshake without a forced acknowledge, new layout
================================================================

The review of release 2.2.1 (review rows T1 to T3) showed that its repair
still depended on when ``rst_n`` fell against a running ring reset. With both
resets seen the core forced its acknowledge to 0 and the ring side copied it
back through its own reset synchronizer and the acknowledge synchronizer.
When ``rst_n`` fell less than about 20 ns before ``ring_rst_n`` rose, the ring
side left reset before the copy arrived: the ring started with an apply
pending, refused a write and ignored an apply in its first cycle, and with a
0.5 ns crossing skew the core's hold could end on a stale request that the
next firing loaded. Holding the acknowledge instead of forcing it removed
those windows in the review's simulation but left both toggles unknown from
power-up.

The fix (commit 0146fbf) gives the handshake one source of truth during a
reset. The ring reset clears the ring side's request toggle, on the fourth
clk_ring edge after the fall, and shows the clear one edge ahead on
``ring_clearing`` (the existing ``ring_reset_last`` register). The core takes
the ring side's synchronized toggle and loads nothing on every edge of its
own reset, and from the edge where its new synchronizer of ``ring_clearing``
shows the clear up to the edge where its synchronizer of ``ring_rst_n`` shows
the pin released. The core never forces its toggle, so the order and distance
of the resets no longer matter, and the clear to a constant defines both
toggles after the first ring reset. The hold register of release 2.2.1 is
gone. On this RTL every bench run passes as it stood.

The handshake units were then swept alone, outside the build, with the
harness of the release 2.2.1 review moved to the new ports: 60,626 cases
over the same grids (both resets, ``rst_n`` from 35 ns before to 110 ns
after the ring reset's fall, crossing delays up to 3.6 ns, test mode, ring
resets of 9 to 20 cycles). None failed. A second review by a reviewer who
did not write the fix ran 52,539 cases with independent ``ring_rst_n``
arrival at both sides up to the port's 4.78 ns bound, crossing delays up to
0.78 ns, one synchronizer in six taking a chosen change one edge late,
``rst_n`` anywhere from 320 ns before to 320 ns after the ring reset, back
to back resets and power-up, and found no fault (design review, Release
2.2.2).

The layout was built from synthesis to GDS with 8 threads in
``build/rxcorr`` (release 2.1's flow scripts, 5 min 8 s). Against run 41:

+-------------------------------------+-------------------+-------------------+
| Figure                              | Run 41            | Run 44            |
+=====================================+===================+===================+
| Synthesized cells                   | 41,042            | 41,025            |
+-------------------------------------+-------------------+-------------------+
| Cells at global placement with scan | 7,639.9 um2       | 7,658.4 um2       |
| (utilization)                       | (52.99%)          | (53.05%)          |
+-------------------------------------+-------------------+-------------------+
| Worst placed slack, ideal clocks    | -103.6 ps         | -49.1 ps (the     |
|                                     |                   | reset controller's|
|                                     |                   | release count)    |
+-------------------------------------+-------------------+-------------------+
| Overflow after global route repair  | 4 tracks          | 3 tracks on 3     |
|                                     |                   | edges             |
+-------------------------------------+-------------------+-------------------+
| Router violations                   | 0                 | 0                 |
+-------------------------------------+-------------------+-------------------+
| Clock-tree and hold buffers         | 347 and 2,849     | 430 and 3,394     |
+-------------------------------------+-------------------+-------------------+
| Flow's final setup / hold, SS       | +44.2 / +32.4 ps  | +35.6 / +32.7 ps  |
+-------------------------------------+-------------------+-------------------+
| Flow's final hold, FF, func / shift | +12.2 / +12.3 ps  | +10.1 / +8.5 ps   |
+-------------------------------------+-------------------+-------------------+
| Scan chains                         | 1,465 (six) and   | 1,465 (seven) and |
|                                     | 1,466 (two)       | 1,466 (one)       |
+-------------------------------------+-------------------+-------------------+

Cells at global placement are 18.5 um2 more than in run 41 although the RTL
lost a register. The timing-driven repair inside global placement added
183.8 um2 where run 41's added 165.6 um2, most of it by sizing about 320
registers of the beamformer and decimator to SDFHx2 and SDFHx4 (168 um2)
that run 41 left at SDFHx1. The figure is 0.05% over the plan's band of
52 +/- 1% and 15.4 um2 over the 312 um2 budget (floorplan notes, Area). The
floorplan check's band, on the planned 52.03%, and the placed ceiling pass.
We left the placement as it is rather than tune global placement for one
figure.

The final DEF's sha256 starts 9135a5fa, the GDS's cd4672cd. The chain check
(table 1,465 x 7 and 1,466 x 1) and the reset check passed on the routed
netlist. A partial sign-off of the timing, layout and logic groups passed
all 20 checks: setup +40.6 / +228.0 / +258.1 ps at SS / TT / FF, hold
+32.0 / +20.8 / +9.2 ps, shift hold +32.0 / +17.4 / +7.4 ps, 96.5 mW, and the
crossing check with the new ``ring_clearing`` synchronizer. Its static drop
was 1.67% on VDD and 1.70% on VSS. The sign-off bar of 2.25% holds the worse
rail, but the specification holds VSS to 1.60%, so the project's drop split
check fails on this layout:

::

    drop/VDD  1.6729 % (at most 3), 11.7 mV at clkbuf_3_5__f_clk_f (75.438, 94.23)
    drop/VSS  1.6996 % (at most 3), 11.9 mV at clkbuf_leaf_48_clk_f (49.032, 143.1)

Both worst points are BUFx16f clock-tree buffers in the channels beside the
macros, which run 42's worst point (9.45 mV at ``clkbuf_3_0__f_clk_f``) was
too. The layout was not signed off; run 45 is its repair.
