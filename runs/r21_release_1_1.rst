Run 21: release 1.1
===================

A clean clone of the release commit 7cbab74 with an empty build folder, 4
flow threads: ``make signoff SIGNOFF_FLAGS="--release -j 12"``, then
``make handoff``. It repeats run 20 with the fix for its one failed case.

- ``make`` rebuilt release 1.0 with the final DEF SHA-256 ``2efc23cb...``
  (run 15's) and the ECO with ``6eb6ed46...`` (runs 18 to 20).
- Release 1.0: ``SIGNOFF PASS rxcorr-final: 29 passed`` with the release
  bars, the record check among them; figures equal to run 13.
- Release 1.1: ``SIGNOFF PASS rxcorr-eco: 30 passed`` with the release bars,
  the record check against run 19 and the frozen table among them; cells
  added 692, removed 483, resized 0, moved 0, nets rerouted 2,022; figures
  equal to run 19.
- Own checks on release 1.0: scan flush against its chain table, four-state
  reset, clock check, layout figures, latency at two offsets, every bad-input
  case refused (``scan_gated_chain`` included), ring of sixteen and its case,
  the mutant proof and its case, and the view check.
- Own checks on release 1.1: equivalence of the ECO netlist with the
  patched RTL, scan flush against the ECO's chain table, four-state reset,
  clock check, layout and floorplan figures, latency, the two planted mute
  faults refused, and the view check.
- ``make handoff`` built release 1.1's folder in ``build/eco/handoff``.

The sign-off target ended with exit 0 after 1 h 59 min, and the hand-off
took 1 min 16 s (the clock and latency results were current).
