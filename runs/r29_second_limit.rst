Run 29: the layout without the beamformer's second delay limit
==============================================================

The settings already limit an integer delay of 127 to 126 as they load the
active set, so the beamformer's own limit at the delay copy never acted
(review row H2). Commit bd3cc57 removed it, and the RTL went through the
flow of release 2.0 unchanged, from synthesis to GDS with 4 threads
(``make finish``, about 7 minutes, flow of commit a1d8bd2). Outline, pins, macro sites and the grid are
release 1.1's, as the frozen check of run 30 confirms.

+-------------------------------------+-------------------+-------------------+
| Figure                              | Run 27            | Run 29            |
+=====================================+===================+===================+
| Synthesized cells                   | 41,252            | 41,061            |
+-------------------------------------+-------------------+-------------------+
| Synthesized area with the macros    | 15,627.4 um2      | 15,609.5 um2      |
+-------------------------------------+-------------------+-------------------+
| SLVT share of synthesized cells     | 6.7%              | 1.7%              |
+-------------------------------------+-------------------+-------------------+
| Cells at global placement with scan | 7,512.8 um2       | 7,489.0 um2       |
| (utilization)                       | (52.59%)          | (52.52%)          |
+-------------------------------------+-------------------+-------------------+
| Worst placed slack, ideal clocks    | -30.1 ps          | -33.0 ps          |
+-------------------------------------+-------------------+-------------------+
| Global route overflow               | 7 tracks          | 2 tracks          |
+-------------------------------------+-------------------+-------------------+
| Router violations                   | 0                 | 0                 |
+-------------------------------------+-------------------+-------------------+
| Clock-tree and hold buffers         | 469 and 2,852     | 379 and 2,579     |
+-------------------------------------+-------------------+-------------------+
| Flow's final setup / hold, SS       | +40.1 / +33.0 ps  | +35.2 / +34.8 ps  |
+-------------------------------------+-------------------+-------------------+
| Flow's final hold, FF, func / shift | +10.1 / +11.4 ps  | +9.0 / +11.1 ps   |
+-------------------------------------+-------------------+-------------------+

The change takes 191 cells, 17.9 um2 of synthesized area and 23.8 um2 at
global placement. No register is added or removed, and the eight scan chains
keep their lengths (1,464 on chains 0 and 4, 1,465 on the others). With the
comparators gone, synthesis needed fewer SLVT cells. The worst placed path
is 2.9 ps worse than run 27's, within the -39 ps that closes a trial, and the
final layout meets setup and hold at every corner in both modes with the
flow's own extraction, so no closure step and no ECO was needed. The
equivalence check of the placed netlist against the RTL passes.

Not judged in this run: sign-off, which run 30 made on this layout.
