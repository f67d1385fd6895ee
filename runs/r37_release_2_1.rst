Run 37: the release run of release 2.1
======================================

Commit 2c912ee was cloned into an empty folder with the project's lock
beside it, and built with an empty build folder:

    make signoff THREADS=4 SIGNOFF_FLAGS="--release -j 10"
    make handoff THREADS=4

The whole run took 74 minutes. The flow rebuilt run 35's layout from
synthesis: the final DEF and the GDS are byte for byte those of the build in
``build/rxcorr`` (DEF sha256 04067d12..., GDS 8da6fa92...), so two builds of
one DEF gave one GDS.

The sign-off command gave ``SIGNOFF PASS rxcorr-final: 30 passed`` with the
release bars. The lock item passed (3 of 3 locked files and the pending
list), and the record item compared 19 of 19 figures with
``runs/signoff.csv`` from run 36. Every figure equals run 36's: setup at SS
+48.3 ps, hold at FF +9.8 ps in functional and +7.6 ps in shift mode, drop
1.372% on VDD and 1.228% on VSS.

The project's own checks passed as in run 36: scan flush of all eight
chains, four-state reset, clocks, layout figures, latency of 184 cycles at
both offsets, drop per rail, the spare check, the endpoint check in both
modes, every failing case, the planted faults, the ring of sixteen and the
mutant proof. ``make signoff`` returned non-zero on the view check alone,
which fails on the same five ring input hold arcs as in run 36 and stands
in the pending list, while the safe-side check passed.

``make handoff`` completed. The hand-off folder holds the GDS, the checked
abstract, the models at SS, FF and TT, the netlist with the 1,245 spare
cells, the SPEF, the stand-alone SDC of each mode and corner, the pin order
and the clock and latency reports.
