Run 05: first whole sign-off run
================================

The sign-off command ran whole (``signoff run signoff/rxcorr.toml -j 8``) on
the layout of run 04. It was stopped after about 110 minutes, before the gate
simulation, the RTL comparison, routing, IR drop, DRC and the macro checks had
reported: the gate simulation's build of the bench on each netlist ran a single
compiler process for over 30 minutes.

Checks that reported, with their figures where the report gives them:

=============================== ======= ===========================================
Check                           Result  Note
=============================== ======= ===========================================
lock, size, design, sdc         pass    39,936 of the 100,000 cells planned
constrained, exceptions         pass    the two multicycle paths rest on RTL
                                        assertions
equiv, structure                pass    scan_en held at 0, scan outputs not
                                        compared
crossings                       pass    all listed crossings found
placement, grid                 pass
slack, corners, parasitics      pass    macro paths are estimates (typical views)
clocks, electrical              pass
power                           pass    activity without cell delays
antenna                         N/A     the kit has no antenna rules
lvs                             open    every GDS cell off its place
coverage                        open    the intervals run failed on the model's
                                        rule for shortened firings
=============================== ======= ===========================================

Each passing check also failed on its pending row ("nothing fails under the
pending row ... remove the row"), since the rows had been written before the
layout existed. Those rows are removed.

LVS found all 538,970 cells away from their places::

    fail gds/cells: 538970 cells differ between the GDS and the database:
    FILLER_101_10 (FILLER_ASAP7_75t_R) is not at its place in the GDS

The GDS merge read the DEF with the technology LEF alone, so the reader knew
no cell sizes and put every flipped row one cell height low (FILLER_101_10,
DEF (1.620, 28.350) FS, was at y 28.350 with its mirror instead of 28.620).
The merge now reads the cell and macro LEFs, and the same filler lands at
28.620. A later run of the layout checks on the corrected GDS passed LVS (7
of 8 items, the eighth being the stale pending row); the kit has no LVS deck,
so the GDS's metal and vias were traced to the cells' pins and no device was
extracted.

The coverage failure was the model's rule for an odd-interval firing after an
``adc_valid`` gap; the specification now settles the case and all nine runs
pass.
