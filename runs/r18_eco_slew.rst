Run 18: slew repair of the copied cones
=======================================

Run 17 with ``repair_design`` in both repair passes and ports joined behind
their hold buffers. The first try stopped in the placement stage:

    Error: eco_place.tcl, 464 release cell _46212_ moved from 60372 194130 to 60426 194130

``_46212_`` (INVx3) drives the ring's address decode, which now also feeds
the copied read cones. The slew repair shifted it by one site to make room
for a resized neighbour, with the cell set ``dont_touch``. The stage's own
check caught it. The release cells are now locked as well as untouched
through every repair, and the rerun passed.

+--------------------------------+---------------------+---------------------+
| Figure                         | Run 17              | Run 18              |
+================================+=====================+=====================+
| Repair cells, placement stage  | 15                  | 30 (22 for slew)    |
+--------------------------------+---------------------+---------------------+
| Repair cells, repair stage     | 3                   | 3                   |
+--------------------------------+---------------------+---------------------+
| Nets with changed pins         | 1,428               | 1,442               |
+--------------------------------+---------------------+---------------------+
| Hold FF, func / shift (flow)   | +10.9 / +8.2 ps     | +10.8 / +7.6 ps     |
+--------------------------------+---------------------+---------------------+
| Hold SS, func / shift (flow)   | +31.6 / +27.6 ps    | +31.6 / +28.8 ps    |
+--------------------------------+---------------------+---------------------+
| Setup SS, func (flow)          | +45.7 ps            | +45.7 ps            |
+--------------------------------+---------------------+---------------------+

Against the release, on extracted wires at both ends, 4,470 endpoints lost
more than 1 ps of setup slack and 738 more than 1 ps of hold slack; the worst
slack among them is +69.8 ps (setup) and +8.5 ps (hold), so no endpoint that
moved sets a worst figure. 99 endpoints are new.

Two builds of this run, in two folders, gave the same final DEF
(``6eb6ed462c90...``). Run time: placement stage 64 s, detailed route 22 s,
repair stage 31 s, finishing stage 35 s.
