Run 46: sign-off of release 2.2.2
=================================

``make signoff SIGNOFF_FLAGS="--record -j 10"`` on run 45's layout, commit
f420e1f, 54 min for the sign-off command and 27 min for the project's own
checks.

::

    SIGNOFF PASS rxcorr-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    figures: synth_cells=41015 cell_area_um2=7897.6 power_mw=96.469 setup_slack_ns=0.040472 hold_slack_ns=0.006591

+----------------------------------+----------------------------+----------------------------+
| Figure                           | Run 42 (release 2.2.1)     | Run 46 (release 2.2.2)     |
+==================================+============================+============================+
| Setup, func, SS / TT / FF        | +52.0 / +213.5 / +250.3 ps | +40.5 / +229.5 / +260.0 ps |
+----------------------------------+----------------------------+----------------------------+
| Hold, func, SS / TT / FF         | +32.0 / +21.3 / +11.3 ps   | +26.1 / +17.7 / +6.6 ps    |
+----------------------------------+----------------------------+----------------------------+
| Setup, shift, SS / TT / FF       | +5,707 / +6,003 / +6,163 ps| +5,187 / +5,667 / +5,939 ps|
+----------------------------------+----------------------------+----------------------------+
| Hold, shift, SS / TT / FF        | +28.3 / +17.1 / +10.0 ps   | +31.8 / +20.0 / +8.9 ps    |
+----------------------------------+----------------------------+----------------------------+
| Latest register at SS, clk_f /   | 300.5 / 292.2 / 314.8 ps   | 300.4 / 299.3 / 308.6 ps   |
| clk_h / clk_q (clock check)      |                            |                            |
+----------------------------------+----------------------------+----------------------------+
| Skew within a clock, worst       | 14.4 ps                    | 26.4 ps (clk_q, SS)        |
+----------------------------------+----------------------------+----------------------------+
| Crossing skew, SS / FF / shift   | 18.4 / 7.9 / 18.1 ps       | 15.7 / 13.7 / 16.2 ps      |
+----------------------------------+----------------------------+----------------------------+
| Static drop, VDD / VSS           | 1.49% / 1.35%              | 1.25% / 1.12%              |
+----------------------------------+----------------------------+----------------------------+
| Power at TT                      | 96.3 mW                    | 96.5 mW                    |
+----------------------------------+----------------------------+----------------------------+
| LVS                              | 0 opens of 52,958 nets     | 0 opens of 53,438 nets     |
+----------------------------------+----------------------------+----------------------------+
| Coverage, lines / branches       | 621 of 623 / 246 of 247    | 618 of 620 / 244 of 245    |
+----------------------------------+----------------------------+----------------------------+
| Mutants, all / control           | 30 of 30 / 19 of 20        | 30 of 30 / 19 of 20        |
+----------------------------------+----------------------------+----------------------------+
| SLVT share                       | 4.0%                       | 4.3%                       |
+----------------------------------+----------------------------+----------------------------+

The worst hold at FF in functional mode is now the scan input path
``scan_in[4]`` to the first register of chain 4 (+6.6 ps, on top of the
8 ps hold uncertainty), the thinnest margin of any release. Every own check
passed: scan (1,465 x 7 and 1,466 x 1, none wrong), reset, clocks,
floorplan (52.03% planned), latency (184 in both runs), drop split, spares
(farthest 13.455 um, TIELOx1), endpoints, the routed netlist's equivalence
with the RTL, the planted cases, the ring of sixteen and the mutant proofs,
but the view check. That fails on six arcs of ``ring_in_data[0]`` to ``[2]``,
6.36 to 14.00 ps pessimistic, and stays in the pending list; the safe-side
check passes. ``make signoff`` therefore exits non-zero on that one item.

Sign-off's mutant draw put no mutant on the follow logic. Seven hand
mutants of it were run once through the twelve bench runs (verification
notes, Release 2.2.2): five were killed, and the two that survive, a follow
that ends on ``ring_clearing``'s synchronizer and a clear on the third
clk_ring edge, change the outcome only when one synchronizer resolves
ahead of another, which the review simulation of the handshake units catches
in 3,000 random cases each.
