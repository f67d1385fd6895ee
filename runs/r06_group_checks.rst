Run 06: the checks that run 05 did not reach
============================================

Run 05 was stopped before the gate simulation, the RTL comparison, routing,
macros, IR drop and DRC had reported. We ran those groups on their own
(``signoff run ... --only``, each with its own output folder) against the
layout of run 04, and added the test-mode bench run and the clk_ring latency
on the way.

Bench build
-----------

The gate simulation had stalled on the bench's build. The simulator turned
the bench's single test dispatcher into one coroutine of 126,000 lines
(8.7 MB of C++), which one compiler process took 20 to 35 minutes to build.
With each test in a process of its own, the largest coroutine is 40,000
lines, the code splits over eight files, and the RTL bench builds in 3.5
minutes on 8 cores. The gate simulation then built and ran both netlists in
10 to 11 minutes.

Results
-------

========== ======= ============================================================
Check      Result  Figures and notes
========== ======= ============================================================
gatesim    pass    ten runs on both netlists, three random starts and all ones
rtl        pass    778 of 36,155 compare points rest on 20,000 random cycles
                   (the beamformer's partial sums); scan_en held at 0
routing    pass    0 router violations, 215,006 um of signal wire, 398,151 vias
macros     pass    all six kinds: supplies reach the grid, LEF, Liberty and
                   model pins agree
drc        pass    69 of 345 windows; 0 markers outside the stock rules,
                   26,294 markers in 14 stock rules
ir         fail    5.12% on VDD, 5.11% on VSS (limit 3%)
bench      pass    ten runs; mutants 30 of 30 and 19 of 20; coverage 99.7%
                   of lines and 99.1% of branches
========== ======= ============================================================

IR drop
-------

The report put the worst point inside the smallest macro::

    fail drop/VDD: 5.1151 % (at most 3), 35.8 mV at u_cor.u_stage1.g_delay1.u_ram.u_macro (80.26, 125.376)

The analysis runs at the typical corner (0.7 V, 84.6 mW) with the M9 straps
as ideal sources, and draws each macro's 3 mW from the middle of its M4
rails. The first correlator delay (fakeram_32x46) is 6.08 um wide. Of the
core's M5 straps, 5.4 um apart, only one VDD strap crossed its rails, and
that strap met the M6 straps above the macro at two points of two cuts
each. The current file shows 3.6 mA through one of those via pairs and
0.94 mA along each M4 rail from the middle to the strap. Away from the
macros, the worst standard cell drops 1.75%, and half of them less than
0.12%.

The fix gives every macro M5 straps of its own, of the core straps' width and
a fifth of their pitch, joined to the macro's M4 rails and to the M6 straps.
That is run 07.

clk_ring latency
----------------

The plan builds clk_ring to the clk_f latency, and run 04 left it at 174 ps
against about 300 ps for the core clocks. Six RVT BUFx2 pads ahead of the
ring mux's functional input now take it to 313 ps at SS after routing, with
clk_f at 287, clk_h at 301 and clk_q at 292 ps. Shift mode is unchanged.
Setup at SS is +48.4 ps and hold +37.0 ps (SS) and +8.2 ps (FF), against
+55.7, +36.2 and +7.9 ps in run 04.
