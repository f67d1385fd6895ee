Run 36: sign-off of release 2.1
===============================

``make signoff THREADS=4 SIGNOFF_FLAGS="--record -j 10"`` on run 35's layout
(commit d537ffb). The sign-off command gave ``SIGNOFF PASS`` with 29 checks
and wrote its 17 figures to ``runs/signoff.csv``. The project's own checks
followed: scan flush, four-state reset, clocks, layout figures, latency,
drop per rail, the spare check, the endpoint check, every failing case, the
planted faults, the ring of sixteen, the mutant proof with its case and the
view checks. All passed but the view check, which stays in the pending list
as a fault of the model writer.

+-------------------------------------+-------------------------+-------------------------+
| Figure                              | Run 30 (release 2.0)    | Run 36 (release 2.1)    |
+=====================================+=========================+=========================+
| Setup, func, SS / TT / FF           | +40.8 / +221.3 /        | +48.3 / +211.6 /        |
|                                     | +255.4 ps               | +248.1 ps               |
+-------------------------------------+-------------------------+-------------------------+
| Hold, func, SS / TT / FF            | +34.7 / +19.0 / +8.1 ps | +35.7 / +23.3 / +9.8 ps |
+-------------------------------------+-------------------------+-------------------------+
| Setup, shift, SS / TT / FF          | +5,446.5 / +5,840.4 /   | +5,044.0 / +5,586.9 /   |
|                                     | +6,060.5 ps             | +5,889.4 ps             |
+-------------------------------------+-------------------------+-------------------------+
| Hold, shift, SS / TT / FF           | +30.4 / +21.4 / +9.9 ps | +31.7 / +17.0 / +7.6 ps |
+-------------------------------------+-------------------------+-------------------------+
| Power at TT (workload)              | 96.0 mW                 | 96.4 mW                 |
+-------------------------------------+-------------------------+-------------------------+
| Drop, VDD / VSS                     | 1.254% / 1.213%         | 1.372% / 1.228%         |
+-------------------------------------+-------------------------+-------------------------+
| Insertion, SS, clk_f / clk_h /      | 302.1 / 290.9 / 317.9 / | 312.5 / 301.9 / 303.9 / |
| clk_q / clk_ring                    | 297.0 ps                | 298.2 ps                |
+-------------------------------------+-------------------------+-------------------------+
| Skew within a clock, worst          | 30.2 ps                 | 14.1 ps                 |
+-------------------------------------+-------------------------+-------------------------+
| Crossing skew, SS / FF / shift      | 10.3 / 6.6 / 11.2 ps    | 16.1 / 10.0 / 9.8 ps    |
+-------------------------------------+-------------------------+-------------------------+
| SLVT share                          | 3.9%                    | 3.4%                    |
+-------------------------------------+-------------------------+-------------------------+
| LVS                                 | 0 opens of 52,697 nets  | 0 opens of 53,711 nets  |
+-------------------------------------+-------------------------+-------------------------+
| Spare groups, cells, farthest cell  | none                    | 83, 1,245, 13.539 um    |
|                                     |                         | (TIEHIx1)               |
+-------------------------------------+-------------------------+-------------------------+

The worst setup path at SS is a beamformer partial sum, as in release 2.0.
At TT and FF it is ``div_sync`` into its reset register, which the port's
input budget sets, with or without the port buffer of run 35. The worst
hold at FF is a scan input in the demodulator (func) and in the ring's
stored values (shift). The worst drop on VDD is at a buffer beside the west
correlator flank, at (49.5, 121.2) um, and on VSS at a clock leaf buffer
between the flanks, at (75.1, 116.1) um. Sign-off's constraint and clock checks passed
with the 166 tied spare flops in, and the endpoint check left out exactly
those 166 clock pins in both modes. The scan chains hold 1,464 and 1,465
registers as in release 2.0, every bit of the flush arrived, and the latency
is 184 cycles at both reset-to-``div_sync`` offsets.

The spare check reports 83 groups, 166 SDFHx1 and 83 of each other master,
and no standard cell farther than 13.539 um from a spare of any master
(TIEHIx1, at a port buffer on the north edge). The farthest for the gates
lies near the decimator's filter in the north-east, 13.3 to 13.5 um.

The view check, tried again with each corner's model written in a session
of its own, fails on the hold arcs of ``ring_in_data[0]`` and
``ring_in_data[1]`` alone, and the safe-side check passes:

=================== ====== ====== ======== ========
Port                Check  Corner Flat     Model
=================== ====== ====== ======== ========
``ring_in_data[1]`` hold   SS     127.57   -37.52
``ring_in_data[0]`` hold   SS     94.42    -8.69
``ring_in_data[1]`` hold   FF     43.70    -19.72
``ring_in_data[1]`` hold   TT     74.85    -27.02
``ring_in_data[0]`` hold   TT     54.25    -6.12
=================== ====== ====== ======== ========

The model column is the model's slack less the flat one. Every other port,
``div_sync`` among them, agrees within 5 ps. ``make signoff`` therefore
returns non-zero on this listed item alone. The scaled-arc case and the
optimistic-arc case of the view checks were refused as they must be.

Time: 39 minutes for the sign-off command and 66 minutes for the whole
target.
