Run 32: release 2.0 from a clean checkout
=========================================

Commit f89ca81 was cloned into an empty folder with an empty build folder,
and ``make signoff THREADS=4 SIGNOFF_FLAGS="--release -j 10"`` was run,
then ``make handoff THREADS=4``. Both together took 71 minutes, 70 of them
for ``make signoff``.

The layout is run 29's: the final DEF is byte for byte the same
(sha256 5fd9b2c2d967...). The sign-off command with the release bars
ended::

    SIGNOFF PASS rxcorr-final: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults

Its record check passed all 19 figures against ``runs/signoff.csv``, and
every figure of the report equals run 30's but the simulator's run time.
The lock item had nothing to compare because the clean clone had no lock
folder beside it. ``signoff run --only lock`` in the same clone with the
lock beside it then passed (3 of 3 items).

Every own check passed as in run 30: scan flush of all eight chains,
four-state reset, clock check (insertion, skew and crossing skew at SS and
FF in both modes), layout figures, latency of 184 cycles at both
reset-to-``div_sync`` offsets on the netlist, drop split, the floorplan
check and every bad input, the planted mute and cancel faults, the ring of
sixteen and its case, and the mutant proof and its case. The view check
failed on the six ring input arcs of runs 30 and 31, which the pending
list names as a fault of the model writer, and the view side check that
stands in for it passed::

    VIEWS CHECK FAIL: slow port ring_in_data[1] hold: model 60.05 ps against 69.85 ps flat, -9.80 ps, over 5 ps
    VIEW SIDE CHECK PASS: slow, fast, typical; 6 port arcs beyond 5 ps of flat timing, every one of them pessimistic

So ``make signoff`` returned non-zero on that listed item alone.
``make handoff`` completed and wrote the GDS, abstract, Liberty for SS, FF
and TT, netlist, SPEF, stand-alone SDCs, pin order and the clock, crossing
and latency reports. The frozen check of the sign-off command confirms the
ports, pin shapes, pin order and outline of release 1.1.

Not judged in this run: DRC outside the 69 windows that the deck drew.
