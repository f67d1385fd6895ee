Run 11: every grid via placed
=============================

The floorplan's failed-via report listed 122 vias that the grid generator
could not make, and the drop of run 09 was measured without them. This run
finds the cause of each group, changes the macro grid, and makes the
floorplan stage fail on any failed via other than the stacks on channel
straps. Both layouts below were built from the same netlist of 39,968 cells:
the reference with the flow of commit db176f3, and run 11 with the new grid.

Causes and fixes
----------------

The 83 macro vias (28 at stage 3, 55 at stage 4) are the last VDD strap of
the two 16.72 um macros. The macro straps started 0.3 um from the macro's
edge at a pitch of 1.08 um, so the 16th VDD strap stood at 16.692 um and met
its rails, which end at 16.672 um, over 0.04 um. We moved the first strap to
0.192 um. Every strap of the six macro widths then lies wholly over the
rails, which holds for offsets from 0.148 to 0.226 um.

The 12 rail vias are on the first rail outside the row cut, above or below a
store macro, the stage 4 macro and the stage 1 macro. The macro grid kept
0.54 um clear of each macro, the same as the row cut, and the core M5 straps
stop 0.072 um short of that keep-out. They ended on the rail itself, and the
M5 pad of its via had no room. With the keep-out at 0.36 um the straps run
at least 0.108 um past those rails.

The six macro vias at the top of the stage 1 macro are on the VSS M6 strap
that overlaps the macro's top edge by 0.103 um. The keep-out sets where the
core straps end, and the via was ripped up at 0.54 um. It is made at 0.36 um,
so the stage 1 macro now reaches three VSS M6 straps instead of two. A scan
of the keep-out in steps of 0.02 um, and 0.005 um near the value taken, found
every value from 0.345 to 0.39 um free of failed vias but for the stacks
below. Most other values fail M5 to M6 vias where an M6 strap crosses a
macro's edge or the end of a core strap by too little for a via.

The 21 M6 to M9 stacks stay. They are on the channel straps that the grid
generator lays in the 2.16 um gaps between stacked macros (three in the
store column, one between stages 2 and 1). An M8 strap, or the 1.0 um spacing
kept around one, lies over each. Every channel strap meets full stacks
through core M5 straps on both sides, so these stacks only leave out
parallel paths. The floorplan check now accepts exactly this kind and fails
on any other entry.

Report lines
------------

Before, one line of each group::

    violation type: Build - macros - u_cor.u_stage4.g_delay8.u_ram.u_macro - M4 -> M5
        bbox = (67.4460, 77.9520) - (67.4860, 78.0480) on Layer -
    violation type: Ripup - core - M2 -> M5
        bbox = (33.9120, 74.2440) - (34.0320, 74.2590) on Layer -
    violation type: Ripup - macros - u_cor.u_stage1.g_delay1.u_ram.u_macro - M5 -> M6
        bbox = (77.4600, 131.0490) - (77.5800, 131.1520) on Layer -
    violation type: Obstructed - core - M6 -> M9
        bbox = (32.0480, 74.3680) - (33.6480, 74.6560) on Layer -

After, only the last kind remains, and the floorplan stage prints::

    PASS vias: no failed vias apart from M6 to M9 stacks on channel straps (21)

With the old offset of 0.3 um put back, the same stage stops::

    FAIL vias: 83 failed vias (28 Build - macros - u_cor.u_stage3.g_delay4.u_ram.u_macro - M4 -> M5,
    55 Build - macros - u_cor.u_stage4.g_delay8.u_ram.u_macro - M4 -> M5): ...
    FLOORPLAN CHECK FAILED (1)

Figures
-------

=================================== ================ ================
Figure                              Reference        Run 11
=================================== ================ ================
Macro vias M4 to M5 (stages 3, 4)   28 + 55          0
Rail vias M2 to M5                  12               0
Macro vias M5 to M6 (stage 1)       6                0
Stacks M6 to M9 on channel straps   21               21
Drop VDD                            2.31% (16.1 mV)  2.34% (16.4 mV)
Drop VSS                            2.32% (16.2 mV)  1.77% (12.4 mV)
Largest stack current, VDD          1.74 mA          1.70 mA
Largest stack current, VSS          1.66 mA          1.24 mA
DRC beyond the stock rules          not run          0 (69 windows)
Grid and routing checks             not run          pass
Setup SS, worst                     +47.5 ps         +47.0 ps
Hold SS, worst                      +37.2 ps         +33.1 ps
Hold FF, worst                      +7.9 ps          +8.5 ps
Hold FF, shift                      +6.9 ps          +8.5 ps
Hold buffers                        2,683            2,693
Global route overflow               3 tracks         1 track
Router violations                   0                0
=================================== ================ ================

The drops come from ``--only ir`` at TT with the workload's 84.6 mW, DRC
and the grid and routing checks from ``--only drc,grid,routing`` (30,245
markers in the stock rules, not judged), and the timing from the flow's own
reports.

The worst point of both nets is still the stage 1 macro. VSS gained its
third M6 strap there and its drop fell by a quarter. VDD still reaches that
macro over two M6 straps, since the next VDD strap (131.433 to 131.721 um)
passes above the macro's top edge at 131.152 um, and its drop moved by
0.2 mV. The timing moved by a few picoseconds, as placement does on any
change to the floorplan.

The floorplan check
-------------------

The new part of the floorplan check reads the supply wires of the DEF. Its
DEF reader had joined all wires of a net into one, on the layer of the
first, had taken the last WIDTH row of a layer's spacing table as the
layer's width (0.033 um on M7), and had left out the cuts of generated vias.
All three are fixed. The M7 reservation check now sees the signal wires on
M7. On the reference layout it finds 7,434 M7 shapes clear of the reserved
tracks, where the old reader saw 6,273, and on run 11 it finds 7,576.

Not checked
-----------

- No whole sign-off run, LVS or equivalence check was made on run 11, and the
  hand-off views were not rebuilt.
- DRC covers the windows that the sign-off command draws, as before.
- The keep-out window of 0.345 to 0.39 um belongs to this floorplan. A new
  outline moves the macros against the M6 straps, and the floorplan stage
  will then stop until the keep-out or the M6 offset is set again.
- The stacks on channel straps were judged harmless from their connections,
  not from a drop run with them made.
