Run 33: the release 2.0 layout with spare cells
===============================================

Release 2.1 lays out release 2.0's RTL again with spare cells. A new stage
between the floorplan and global placement, ``flow/spares.tcl``
(``make spares``), places fixed groups of 15 tied-off cells by the spread
rule of the slice plan (section Release 2.1). Nothing else in the flow
changed. The RTL is that of commit bd3cc57, as in run 29, and the run went
from synthesis to GDS with 4 threads (``make finish``, about 7 minutes,
flow of commit 0fb33d6).

The first try of the stage found its keep-outs empty. The block's supply
pins are the M9 straps, so the strip kept clear at the pins covered the whole
die; the stage now skips supply pins. The second try stopped in detailed
placement (DPL-0033) on 510 spare cells off the site grid, since the stage
had snapped groups to the edges of its keep-outs rather than to the rows'
sites. The third try closed, but the spare picture showed one group in the
gap between the stage 2 and stage 1 macros, under an M6 channel strap. The
stage now keeps out of those rows too, which moved that group beside the
stage 1 macro. This is the run below.

+-------------------------------------+-------------------+-------------------+
| Figure                              | Run 29            | Run 33            |
+=====================================+===================+===================+
| Spare groups, cells, area           | none              | 83, 1,245,        |
|                                     |                   | 145.2 um2         |
+-------------------------------------+-------------------+-------------------+
| Cells at global placement with scan | 7,489.0 um2       | 7,637.5 um2       |
| (utilization)                       | (52.52%)          | (52.98%)          |
+-------------------------------------+-------------------+-------------------+
| Over release 1.0 (budget 312 um2)   | 159 um2           | 307 um2           |
+-------------------------------------+-------------------+-------------------+
| Worst placed slack, ideal clocks    | -33.0 ps          | -45.0 ps          |
+-------------------------------------+-------------------+-------------------+
| Global route overflow               | 2 tracks          | 1 track           |
+-------------------------------------+-------------------+-------------------+
| Router violations                   | 0                 | 0                 |
+-------------------------------------+-------------------+-------------------+
| Clock-tree and hold buffers         | 379 and 2,579     | 366 and 3,054     |
+-------------------------------------+-------------------+-------------------+
| Flow's final setup / hold, SS       | +35.2 / +34.8 ps  | +33.7 / +37.0 ps  |
+-------------------------------------+-------------------+-------------------+
| Flow's final hold, FF, func / shift | +9.0 / +11.1 ps   | +9.7 / +7.5 ps    |
+-------------------------------------+-------------------+-------------------+
| Final utilization                   | 54%               | 55%               |
+-------------------------------------+-------------------+-------------------+

The stage keeps 83 groups: 53 of an 18 um grid, 11 beside the hold-buffer
bands, 12 down the accumulator channel and 7 placed where rows were still
out of reach. It dropped 22 grid groups and 24 line groups that the others
already covered. Every point of every row lies within 14.147 um of a group
centre, so each master is within 16 um by construction. The spare check on
the final layout finds the farthest standard cell 13.821 um from the nearest
TIEHIx1 and at most 13.8 um from every other master (run 34).

The fixed groups leave the placer less freedom. The worst placed path is
12 ps worse than run 29's, within the -39 ps that closes a trial, and hold
repair added 475 more buffers than in run 29. Which paths took them was not
studied. The flow meets setup and hold at every corner in both modes, so no
closure step and no ECO was needed. The scan chains keep release 2.0's
lengths and hold no spare flop. Equivalence of the routed netlist with the
RTL passed in the flow on the third try's layout, and sign-off's check
passes on this one (run 34), with the spare outputs open.

Two GDS writes of this DEF give the same bytes, now that the writer puts no
date into the header (DEF sha256 11e8435b..., GDS 3d13dd86...).

Not judged in this run: sign-off, which run 34 made on this layout.
