Run 13: the frozen outline, the via-complete grid and the macro hold margin together
====================================================================================

This run puts the changes of runs 11 and 12 and the frozen outline into one
flow, rebuilt from synthesis with 4 threads (flow at commit f8a30bf, RTL
86b406d), and signs it off whole with ``--record``. The outline is the same
as before, since the frozen figures are those that the netlist gave, and the
floorplan DEF up to the grid is byte for byte that of run 08.

The floorplan's failed-via report holds only the 21 stacks on the channel
straps between stacked macros that the floorplan notes accept. Sign-off
passed 28 checks with nothing pending (frozen, antenna, rebuilt, levels,
faults and record not applicable), in 34 minutes on 10 jobs, and wrote its 17
figures to runs/signoff.csv.

::

    PASS  slack        36 of 36 items passed, 257 s
    PASS  ir           2 of 2 items passed, 2049 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS rxcorr-final: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Worst slack by mode and corner, from sign-off:

=========== ============== ============== ==============================================
Scene       Setup (ps)     Hold (ps)      Worst hold end
=========== ============== ============== ==============================================
func SS     +59.5          +32.2          a beamformer slot register's scan input
func TT     +303.8         +21.4          a beamformer slot register's scan input
func FF     +351.2         +9.9           ``scan_in[5]`` to the first flop of chain 5
shift SS    +5452.6        +28.8          a ring staging register's scan input
shift TT    +5839.9        +15.8          the same
shift FF    +6047.8        +7.8           the same
=========== ============== ============== ==============================================

No macro input is among the worst hold ends any more. The worst one, from
the flow's extraction, has +20.8 ps at FF, and 2 of the 1,022 lie under the
29 ps that the route repair aimed at.

================================ ============== ================
Figure                           Run 09         Run 13
================================ ============== ================
Setup func SS (sign-off)         +58.7 ps       +59.5 ps
Hold func FF (sign-off)          +6.3 ps        +9.9 ps
Hold shift FF (sign-off)         +6.3 ps        +7.8 ps
Failed grid vias                 122            21 (reasoned)
IR drop VDD / VSS                2.31 / 2.32%   2.34 / 1.77%
Hold buffers                     2,683          2,792
Clock-tree buffers               394            394
Cell area, taps and fill aside   7,791 um2      7,804 um2
DRC beyond the stock rules       0              0 (69 windows)
Stock DRC markers (not judged)   30,046         30,108
LVS opens and shorts             0, 0           0, 0
Power, workload at TT            84.6 mW        84.6 mW
================================ ============== ================

The project's own checks passed on the same layout (``make checks
check-cases check-floorplan-case``, 7.5 minutes with 4 threads): the scan
flush of all eight chains, the four-state reset, the clock check, the layout
figures and the netlist latency of 184 cycles at both offsets, and every bad
case refused. The clock check's figures:

=========== ============================ ============= =====================
Scene       Latest register (ps, from    Skew within   Crossing skew f/h,
            the port): f, h, q, ring     a clock (ps)  f/q, h/q (ps)
=========== ============================ ============= =====================
func SS     300.3, 313.5, 309.1, 323.1   13.0          18.9, 15.1, 13.5
func FF     190.1, 200.1, 194.4, 192.6   9.8           16.1, 11.7, 12.5
shift SS    300.3, 308.2, 303.4, 306.6   13.0          13.6, 9.4, 13.9
shift FF    190.1, 199.1, 193.3, 187.0   9.8           15.1, 10.6, 12.6
=========== ============================ ============= =====================

The drop on VDD is still set by the stage 1 macro, which two VDD M6 straps
reach; VSS gained a third strap there (run 11). DRC ran on the usual 69 of 345
windows.
