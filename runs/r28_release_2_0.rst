Run 28: the release run of release 2.0
======================================

Commit a61a224 was cloned afresh with an empty build folder, and
``make signoff THREADS=4 SIGNOFF_FLAGS="--release -j 10"`` ran, then
``make handoff THREADS=4`` (58 minutes 40 seconds for both). Later commits
change documents only.

The build repeats run 27 bit for bit: the final DEF is byte-identical
(SHA-256 ``b15a3021d35afcd7...``), and the record check passes all 19
figures against run 27's. Under the release bars the pending list does not
count, so the locked bench's items fail instead of standing open::

    SIGNOFF FAIL rxcorr-final (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults

Every failed item is the locked bench's ``cancel`` run at 0.78125 ns
(``run/test=cancel`` of the bench, the coverage and mutant runs that need
it, and ``synth/test=cancel`` and ``final/test=cancel`` of the gate-level
runs). The other 26 checks pass, with the figures of run 27.

The own checks all pass (scan flush of the eight chains, four-state reset,
clocks at both corners and in both modes, layout figures, latency of 184
clk_f cycles at both reset offsets, the drop split), as do every bad input,
the planted mute faults, the cancel cases at the grade, the ring of sixteen
and its case, the mutant proof (85 s with the bounded witness search) and
its case. The view check fails as in run 27, on the hold arc of
``ring_in_valid`` at SS::

    VIEWS CHECK FAIL: slow ring_in hold: model 52.65 ps against 58.88 ps flat, -6.23 ps, over 5 ps

``make handoff`` completed: GDS, abstract (checked), Liberty at SS, FF and
TT, netlist, SPEF, stand-alone SDC of each mode and corner with the model's
boundary SDC, pin order, and the clock and latency reports. The abstract and
the pin order are byte-identical to those of releases 1.0 and 1.1.

Release 2.0 is therefore not signed off. Its sign-off waits for a bench in
the lock whose ``cancel`` run completes at the grade's period, and its view
check for the cause of the one pessimistic arc.
