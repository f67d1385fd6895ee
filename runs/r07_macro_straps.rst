Run 07: straps over the macros
==============================

Run 06 failed the drop limit at the correlator's first delay macro
(fakeram_32x46, 6.08 um wide), where one VDD strap of the core grid met the
macro's rails and reached M6 through two vias of two cuts. In this run every
macro got M5 straps of its own, with the core straps' width and spacing
(0.12 and 0.072 um) at a fifth of their pitch (1.08 um), joined to the
macro's M4 rails and to the M6 straps. The trial was built in its own folder
from the same netlist and judged by ``--only ir,drc``.

=================== ================ ==================
Figure              Run 06           Run 07
=================== ================ ==================
Drop VDD            5.12%            3.46%
Drop VSS            5.11%            3.14%
Worst point         stage-1 macro    stage-1 macro
DRC                 pass             pass (69 windows)
Setup SS            +48.4 ps         +49.9 ps
Hold SS / FF        +37.0 / +8.2 ps  +36.5 / +8.9 ps
=================== ================ ==================

The current now spreads over five M5 straps and the two M6 straps above the
macro, and the largest share left is in the M6 to M9 stacks beside it, which
carried 2.0 mA each through one column of cuts::

    M6,83.9200,126.1770,M7,83.9200,126.1770,2.010e-03
    M8,83.9200,120.6790,M9,83.9200,120.6710,1.901e-03

The M9 straps stood 10.752 um apart, so an M6 strap met a stack only every
10.752 um. Run 08 halves that pitch.

The grid generator could not build 83 vias where a macro strap grazes the
end of a 16.72 um macro's rails, and it displaced 21 stacks, 12 rail vias
and 6 macro vias at the macro halos. Those are listed in the floorplan's
failed-via report and left as they are.
