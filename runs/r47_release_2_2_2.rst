Run 47: release 2.2.2
=====================

The release run of release 2.2.2 on commit aae90f8: a clean clone with an
empty build folder, then ``make signoff SIGNOFF_FLAGS="--release -j 10"``
and ``make handoff``, with the Makefile's 8 threads. ``make signoff`` built
release 1.1's floorplan from its commit for the frozen table and the layout
from synthesis to GDS, then ran the sign-off command and the project's own
checks.

The layout rebuilt bit for bit: the final DEF (sha256 bf126a6e...) and GDS
(6e5e0643...) are those of run 45. The sign-off run ended::

    SIGNOFF PASS rxcorr-final: 30 passed; not applicable: antenna, rebuilt, levels, faults

with the release bars and the record check against run 46's rows in
``runs/signoff.csv`` (19 of 19 figures).

The own checks passed but the view check, as in run 46, with the same six
``ring_in_data`` arcs (6.36 to 14.00 ps pessimistic): scan flush, four-state
reset, clocks, layout figures, latency (184), drop split (1.25% / 1.12%),
spare and endpoint checks, the routed netlist's equivalence, every failing
case, the planted mute faults and the three planted cancel faults, the ring
of sixteen with its case, the mutant proof and its case, the view side check
and the view cases. ``make signoff`` therefore ended non-zero on that listed
item alone. It took 103 minutes, with a CI run and a check's development
beside it on the machine.

``make handoff`` then completed in 2 minutes with the views in
``build/rxcorr/handoff``: GDS, abstract (checked), Liberty for SS, FF and
TT, netlist, SPEF, the stand-alone SDC of each mode and corner, the pin
order and the clock and latency reports.

The handshake check (``make check-handshake``) came after this commit. It
reads the RTL alone, which is unchanged since, and CI ran it on commit
2b6773b: 19,486 cases, no failure, and both planted mutants refused.
