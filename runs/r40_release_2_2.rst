Run 40: release 2.2
===================

The release run of release 2.2 on commit 1780c55: a clean clone with an
empty build folder, then ``make signoff THREADS=4 SIGNOFF_FLAGS="--release
-j 10"`` and ``make handoff THREADS=4``. ``make signoff`` built release 2.1
from the sources, signed it off, then built the fix on it and signed off
release 2.2 while release 2.1's own checks ran.

Release 2.1 rebuilt bit for bit: its final DEF (sha256 04067d12...) and GDS
(8da6fa92...) are those of run 35. The fix's DEF (28aa2909...) and GDS
(3fbd08b8...) are those of run 38. The two sign-off runs ended::

    SIGNOFF PASS rxcorr-final: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS rxcorr-2.2: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both with the release bars, and each with the record check against its
rows in ``runs/signoff.csv`` (run 36 for release 2.1, run 39 for release
2.2).

The own checks of release 2.1 ran beside release 2.2's sign-off and passed
but the view check, as in run 37. Release 2.2's own checks passed: rerouted
nets (42), masks (M2, V1, V2, M3, V3, M4, V4 and M5 differ, M1 does not),
scan flush with chain 4 at 1,465, four-state reset, clocks, layout figures,
latency (184), drop split, spare and endpoint checks with the used-spare
list, the ring of sixteen on the patched copy, the apply run on the fix's
netlist with its case on release 2.1's, the view side check and both view
cases. Three items failed, all in the pending list with their causes: the
view check of each release (ring input hold arcs, pessimistic) and the
equivalence check of the fix's netlist (no answer after 14 minutes, as in
run 39). ``make signoff`` therefore ended non-zero, on those items alone.
The run took 122 minutes, release 2.2's part overlapping release 2.1's own
checks.

``make handoff`` then completed in 3 minutes with release 2.2's views in
``build/eco/handoff``: GDS, abstract (checked), Liberty for SS, FF and TT,
netlist, SPEF, the stand-alone SDC of each mode and corner, the pin order,
the clock and latency reports and ``new_masks.txt``.
