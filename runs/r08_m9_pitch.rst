Run 08: a denser M9
===================

The M9 pitch went from 10.752 to 5.376 um, with the VDD to VSS spacing at
1.088 um, both still whole multiples of the 0.192 um M7 period, so every M6
to M9 stack stays on an unreserved M7 track. Each M6 strap now meets twice
the stacks. The trial was judged by ``--only ir`` and ``--only drc`` before
the grid was committed, and the committed flow was then rebuilt from a clean
folder for the whole sign-off run (run 09).

=================== ============ ============
Figure              Run 07       Run 08
=================== ============ ============
Drop VDD            3.46%        2.31%
Drop VSS            3.14%        2.32%
Largest stack       2.0 mA       1.7 mA
DRC                 pass         pass (69 windows)
=================== ============ ============

The worst point is still the stage-1 macro, where the analysis puts its
3 mW. The standard cells away from the macros drop less, and the block's
supply pins are now 27 M9 straps a net.
