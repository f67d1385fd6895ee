Runs 14 and 15: sign-off from a clean checkout, and the release
===============================================================

Both runs start from a clean clone of main with an empty build folder and
use 4 threads for the flow. Each runs ``make signoff`` with
``SIGNOFF_FLAGS="--release -j 10"``, which rebuilds synthesis to GDS, runs
the sign-off command with its release bars, then the project's own checks,
the mutant proof (run 15) and the view check, and then ``make handoff``.
The release bars add the record check, which compares the run's figures with
runs/signoff.csv as run 13 recorded them.

Run 14: commit 48e3e72
----------------------

The first clean run, on the commit that recorded run 13, took 65 minutes for
``make signoff`` and 2 minutes for ``make handoff``, and both ended with
exit status 0::

    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rxcorr-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    VIEWS CHECK PASS: slow, fast, typical; stand-alone SDC within 0.01 ps of the mode SDC, models within 0.91 ps of flat timing without credit (tolerance 5 ps)

Every figure of sign-off's report equals run 13's, apart from the bench's
simulation time, so the layout rebuilt from the committed flow is the one
that run 13 signed off. The own checks passed as in run 13 (scan flush of
eight chains, four-state reset, clock check, layout figures, latency of 184
cycles at both offsets, the ring of sixteen), and every bad case in
tests/cases was refused.

================================= =================== ===================
Figure                            Run 13              Run 14
================================= =================== ===================
Verdict                           PASS, 28 checks     PASS, 29 checks
                                                      (release, record)
Setup, func SS                    +59.5 ps            +59.5 ps
Hold, func FF / shift FF          +9.9 / +7.8 ps      +9.9 / +7.8 ps
IR drop VDD / VSS                 2.34 / 1.77%        2.34 / 1.77%
Power, workload at TT             84.6 mW             84.6 mW
DRC beyond stock / stock markers  0 / 30,108          0 / 30,108
Die area                          32,690 um2          32,690 um2
================================= =================== ===================

Run 15: the release commit
--------------------------

Release 1.0 is commit 851d4a7. Its clean run took 67 minutes for
``make signoff`` and 1.5 minutes for ``make handoff``, both with exit status
0::

    PASS  drc          3 of 3 items passed, 2144 s
    PASS  ir           2 of 2 items passed, 2159 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS rxcorr-final: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    CHECKS PASS: mutant_95.patch, feed cone queue compare reach
    VIEWS CHECK PASS: slow, fast, typical; stand-alone SDC within 0.01 ps of the mode SDC, models within 0.91 ps of flat timing without credit (tolerance 5 ps)

Sign-off's figures again equal run 13's, apart from the bench's simulation
time. The own checks passed as in run 14, and run 15 adds the mutant proof
and its case, which showed the late and the leaking sequence bit. The
hand-off folder holds the GDS, the abstract, Liberty at SS, FF and TT, the
netlist and SPEF, the stand-alone SDC of both modes at three corners with the
models' boundary SDC, the pin order, the crossing-skew tables and report,
and the latency logs and report.

Not checked in these runs: DRC beyond the 69 windows that sign-off draws,
and any top-level use of the views.
