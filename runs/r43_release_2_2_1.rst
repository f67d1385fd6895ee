Run 43: release 2.2.1
=====================

The release run of release 2.2.1 on commit 8fbd5cf: a clean clone with an
empty build folder, then ``make signoff SIGNOFF_FLAGS="--release -j 10"``
and ``make handoff``, with the Makefile's 8 threads. ``make signoff`` built
release 1.1's floorplan from its commit for the frozen table and the layout
from synthesis to GDS, then ran the sign-off command and the project's own
checks.

The layout rebuilt bit for bit: the final DEF (sha256 45e26525...) and GDS
(21261c5c...) are those of run 41. The sign-off run ended::

    SIGNOFF PASS rxcorr-final: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the release bars and the record check against run 42's rows in
``runs/signoff.csv`` (19 of 19 figures). The bench of this commit holds the
tightened cancel window, and its coverage (621 of 623 lines, 246 of 247
branches) and mutants (30 of 30, 19 of 20, mutant 95 surviving) are run
42's.

The own checks passed but the view check, as in run 42: scan flush,
four-state reset, clocks, layout figures, latency (184), drop split, spare
and endpoint checks, the routed netlist's equivalence, every failing case,
the planted mute faults and both planted cancel faults, the ring of sixteen
with its case, the mutant proof and its case, the view side check and the
view cases. ``make signoff`` therefore ended non-zero on that listed item
alone. It took 64 minutes.

``make handoff`` then completed in 1 minute with the views in
``build/rxcorr/handoff``: GDS, abstract (checked), Liberty for SS, FF and
TT, netlist, SPEF, the stand-alone SDC of each mode and corner, the pin
order and the clock and latency reports.
