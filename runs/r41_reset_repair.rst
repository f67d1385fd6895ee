Run 41: reset handshake repair, new layout
==========================================

The bench's new release sweep (``resets`` run) and test-mode stream
(``testmode`` run) were first run on release 2.2's RTL, folded into the
sources at commit 67b3f34. Both failed as expected. The sweep failed 40 of
its 120 cases:

::

    115856.7 ns ERROR release sweep, rst_n 2.25 ns before a clk_ring edge, ring_rst_n with it,
      toggles settled: the line fired at the release does not run with the reset set,
      191 words differ from it and 0 from the staged set
    240086.4 ns ERROR release sweep, rst_n 2.50 ns before a clk_ring edge, ring_rst_n 4 ns
      before it, apply pending: the line fired at the release does not run with the reset set
    379677.2 ns ERROR register c0 read 01, expected 00 (mask ff)
    381067.2 ns ERROR register c1 read 10, expected 00 (mask ff)

With both resets falling together, the settled case failed for falls 2.25 to
7.25 ns before a clk_ring edge (11 of 20 phases). With ``rst_n`` inside a
running ring reset the pending case failed at every position, and with
``rst_n`` 46 ns after ``ring_rst_n`` and an apply pending the resets even
left an apply pending that the B firing then loaded (0xC1 read
``apply_on_second``). The test-mode stream stopped 17.8 us in, on
``decimator queue overflow``.

Cause: with both resets seen the core forced its acknowledge toggle to 0 and
took loads again as soon as it left reset, while the ring side follows the
forced toggle only through its reset synchronizer and the acknowledge
synchronizer, and a ring reset that ends soon after ``rst_n`` falls can end
before it follows at all. The fix (commit c72127b) holds loads from the edge
at which the core forces its toggle until a new synchronizer shows the ring
side's own reset released, and the core then takes the ring's toggle. The
queue and pair register checks are off in test mode. With it every bench run
passes, the sweep in all 120 cases.

The layout was then built from synthesis to GDS with 8 threads in
``build/rxcorr`` (flow scripts of release 2.1, 4 min 18 s). Against run 35,
release 2.1's layout:

+-------------------------------------+-------------------+-------------------+
| Figure                              | Run 35            | Run 41            |
+=====================================+===================+===================+
| Synthesized cells                   | 41,061            | 41,042            |
+-------------------------------------+-------------------+-------------------+
| Cells at global placement with scan | 7,637.5 um2       | 7,639.9 um2       |
| (utilization)                       | (52.98%)          | (52.99%)          |
+-------------------------------------+-------------------+-------------------+
| Worst placed slack, ideal clocks    | -45.0 ps          | -103.6 ps (a      |
|                                     |                   | beamformer        |
|                                     |                   | partial sum)      |
+-------------------------------------+-------------------+-------------------+
| Overflow after global route repair  | 2 tracks          | 4 tracks on 4     |
|                                     |                   | edges             |
+-------------------------------------+-------------------+-------------------+
| Router violations                   | 0                 | 0                 |
+-------------------------------------+-------------------+-------------------+
| Clock-tree and hold buffers         | 366 and 3,145     | 347 and 2,849     |
+-------------------------------------+-------------------+-------------------+
| Flow's final setup / hold, SS       | +42.7 / +35.9 ps  | +44.2 / +32.4 ps  |
+-------------------------------------+-------------------+-------------------+
| Flow's final hold, FF, func / shift | +10.1 / +8.2 ps   | +12.2 / +12.3 ps  |
+-------------------------------------+-------------------+-------------------+
| Scan chains                         | 1,464 and 1,465   | 1,465 (six) and   |
|                                     |                   | 1,466 (two)       |
+-------------------------------------+-------------------+-------------------+

The placed worst path is 58 ps worse than run 35's, and the clock tree
stage's repair took it to +32.7 ps. The final DEF's sha256 starts 45e26525,
the GDS's 21261c5c. A partial sign-off of the layout and logic groups
passed (setup +52.0 ps, hold +10.0 ps), and the routed netlist was proved
equal to the RTL (``make equivalence EQ_STAGE=6_final``, 20 s). The whole
sign-off of this layout is run 42.
