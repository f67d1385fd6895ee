Runs
====

Every run of the flow that decided something, newest last. Slack is at SS
with the SDC's 5% derates and uncertainty, from the flow's own extraction
unless the row says sign-off. Area is the cell area over the core, macros and
taps included. Each run has a record of its own, titled by its number.

+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| Run | RTL               | Reached | WNS (ps)    | TNS (ps)  | Hold    | Overflow  | DRC      | Area|
|     |                   |         |             |           | (ps)    |           |          |     |
+=====+===================+=========+=============+===========+=========+===========+==========+=====+
| 01  | da3db7b           | synth   | met (est.)  |           |         |           |          |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 02  | 00d88f5           | place   | -6.9 clk_f  | -6.9      |         | 0 (global |          | 52.6|
|     |                   |         | (ideal)     |           |         | route)    |          | %   |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 03  | 00d88f5           | final   | +47.8       | 0         | +34.1   | 0         | 0 router | 54% |
|     |                   |         |             |           | SS,     |           |          |     |
|     |                   |         |             |           | +8.1 FF |           |          |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 04  | 1a284e1           | final   | +55.7       | 0         | +36.2   | 0         | 0 router | 54% |
|     |                   |         |             |           | SS,     |           |          |     |
|     |                   |         |             |           | +7.9 FF |           |          |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 05  | 1a284e1           | sign-   | pass        |           | pass    |           | LVS open | 54% |
|     |                   | off     | (sign-off)  |           |         |           | (GDS)    |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 06  | 1a284e1           | checks  | +55.7       | 0         | +36.2   | 0         | 0 of 69  | 54% |
|     | (run 04 layout)   | by      |             |           | SS,     |           | windows; |     |
|     |                   | group   |             |           | +7.9 FF |           | IR 5.1%  |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 07  | 86b406d           | trial:  | +49.9       | 0         | +36.5   | 0         | 0; IR    | 54% |
|     |                   | ir, drc |             |           | SS,     |           | 3.5%     |     |
|     |                   |         |             |           | +8.9 FF |           |          |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 08  | 86b406d           | final   | +47.5       | 0         | +37.2   | 0         | 0 router;| 54% |
|     | (flow 35f83c0)    |         |             |           | SS,     |           | IR 2.3%  |     |
|     |                   |         |             |           | +7.9 FF |           | (trial)  |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 09  | 86b406d           | sign-   | +58.7       | 0         | +6.3 FF | 0         | 0 beyond | 54% |
|     | (run 08 layout)   | off:    | (sign-off)  |           | (sign-  |           | stock;   |     |
|     |                   | PASS    |             |           | off)    |           | IR 2.3%  |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 10  | 86b406d           | trial:  | +48.6       | 0         | +48.9   | 0         | 0 router | 55% |
|     |                   | final,  |             |           | SS,     |           |          |     |
|     |                   | not kept|             |           | +14.2 FF|           |          |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 11  | 86b406d           | final;  | +47.0       | 0         | +33.1   | 1 track   | 0 beyond | 54% |
|     | (flow of this     | ir, drc |             |           | SS,     | (global   | stock;   |     |
|     | run)              |         |             |           | +8.5 FF | route)    | IR 2.3%  |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 12  | 86b406d           | trial:  | +48.1       | 0         | +37.1   | 0         | 0 router | 54% |
|     |                   | final,  |             |           | SS,     |           |          |     |
|     |                   | sign-off|             |           | +9.9 FF |           |          |     |
|     |                   | slack   |             |           |         |           |          |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 13  | 86b406d           | sign-   | +59.5       | 0         | +9.9 FF,| 0         | 0 beyond | 54% |
|     | (flow f8a30bf)    | off:    | (sign-off)  |           | +7.8    |           | stock;   |     |
|     |                   | PASS,   |             |           | shift FF|           | IR 2.34% |     |
|     |                   | recorded|             |           |         |           |          |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 14  | 86b406d           | clean   | +59.5       | 0         | +9.9 FF,| 0         | 0 beyond | 54% |
|     | (commit 48e3e72)  | clone:  | (sign-off)  |           | +7.8    |           | stock;   |     |
|     |                   | PASS,   |             |           | shift FF|           | IR 2.34% |     |
|     |                   | release |             |           |         |           |          |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 15  | 86b406d           | release | +59.5       | 0         | +9.9 FF,| 0         | 0 beyond | 54% |
|     | (commit 851d4a7,  | 1.0:    | (sign-off)  |           | +7.8    |           | stock;   |     |
|     | release 1.0)      | PASS,   |             |           | shift FF|           | IR 2.34% |     |
|     |                   | handoff |             |           |         |           |          |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 16  | 1.1 patch         | ECO     | +45.7       | 0         | +6.7 FF,| 0         | 0 router | 54% |
|     | (ECO a37677b,     | final   |             |           | +6.0    |           |          |     |
|     | before fixes)     |         |             |           | shift FF|           |          |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 17  | 1.1 patch         | ECO     | +45.7;      | 0         | +10.9   | 0         | 0 beyond | 54% |
|     | (scan by tree,    | final;  | +59.5       |           | FF,     |           | stock;   |     |
|     | repair stage)     | sign-off| (sign-off)  |           | +8.2    |           | slew     |     |
|     |                   | partial |             |           | shift FF|           | fails    |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 18  | 1.1 patch         | ECO     | +45.7       | 0         | +10.8   | 0         | 0 router | 54% |
|     | (commit 42b2511)  | final   |             |           | FF,     |           |          |     |
|     |                   |         |             |           | +7.6    |           |          |     |
|     |                   |         |             |           | shift FF|           |          |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 19  | 1.1 patch         | ECO     | +59.5       | 0         | +10.4   | 0         | 0 beyond | 54% |
|     | (run 18 layout)   | sign-   | (sign-off)  |           | FF,     |           | stock;   |     |
|     |                   | off:    |             |           | +7.9    |           | IR 2.34% |     |
|     |                   | PASS,   |             |           | shift FF|           |          |     |
|     |                   | recorded|             |           |         |           |          |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 20  | 1.1 patch         | release | +59.5       | 0         | +10.4   | 0         | 0 beyond | 54% |
|     | (commit 8d7de64)  | run:    | (sign-off)  |           | FF,     |           | stock;   |     |
|     |                   | both    |             |           | +7.9    |           | IR 2.34% |     |
|     |                   | PASS,   |             |           | shift FF|           |          |     |
|     |                   | 1 case  |             |           |         |           |          |     |
|     |                   | failed  |             |           |         |           |          |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 21  | 1.1 patch         | release | +59.5       | 0         | +10.4   | 0         | 0 beyond | 54% |
|     | (commit 7cbab74,  | 1.1:    | (sign-off)  |           | FF,     |           | stock;   |     |
|     | release 1.1)      | both    |             |           | +7.9    |           | IR 2.34% |     |
|     |                   | PASS,   |             |           | shift FF|           |          |     |
|     |                   | handoff |             |           |         |           |          |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 22  | 1.1 folded        | place   | -97.3 clk_f | -443      |         | 0         |          | 53% |
|     | (commit f9dc0fa), |         | (ideal)     |           |         |           |          |     |
|     | 1.28 GHz          |         |             |           |         |           |          |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 23  | correlator select | place;  | -40.0       | -478      | +10.3   | 0         | 0 router | 54% |
|     | (adf0bb5), high   | final   | placed;     |           | FF      |           |          |     |
|     | effort            |         | +48.7 final |           |         |           |          |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 24  | delay limit       | place   | -30.1       | -270      |         | 0         |          | 53% |
|     | (54c8eb0)         |         | clk_f,      |           |         |           |          |     |
|     |                   |         | -23.1 clk_h |           |         |           |          |     |
|     |                   |         | (ideal)     |           |         |           |          |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 25  | 54c8eb0           | final;  | +40.6       | 0         | +6.9    | 0         | 0        | 54% |
|     |                   | ir      |             |           | FF,     |           | router;  |     |
|     |                   |         |             |           | +11.5   |           | IR 2.65% |     |
|     |                   |         |             |           | shift   |           | VDD,     |     |
|     |                   |         |             |           | FF      |           | 2.00%    |     |
|     |                   |         |             |           |         |           | VSS      |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 26  | 54c8eb0 (grid     | final;  | +40.1       | 0         | +10.1   | 0         | 0        | 54% |
|     | b7c5615)          | ir      |             |           | FF      |           | router;  |     |
|     |                   |         |             |           |         |           | IR       |     |
|     |                   |         |             |           |         |           | 1.25%,   |     |
|     |                   |         |             |           |         |           | 1.39%    |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 27  | 54c8eb0 (flow     | sign-   | +43.9       | 0         | +9.8    | 0         | 0 beyond | 54% |
|     | a1d8bd2)          | off:    | (sign-off)  |           | FF,     |           | stock;   |     |
|     |                   | OPEN    |             |           | +10.8   |           | IR       |     |
|     |                   |         |             |           | shift   |           | 1.25%,   |     |
|     |                   |         |             |           | FF      |           | 1.39%    |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 28  | 54c8eb0 (commit   | release | +43.9       | 0         | +9.8    | 0         | 0 beyond | 54% |
|     | a61a224, release  | run:    | (sign-off)  |           | FF,     |           | stock;   |     |
|     | 2.0)              | FAIL    |             |           | +10.8   |           | IR       |     |
|     |                   | (locked |             |           | shift   |           | 1.25%,   |     |
|     |                   | bench), |             |           | FF      |           | 1.39%    |     |
|     |                   | handoff |             |           |         |           |          |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 29  | bd3cc57           | final   | -33.0       | -516.7    | +9.0    | 2 tracks  | 0 router | 54% |
|     |                   |         | placed;     | placed; 0 | FF,     | (global), |          |     |
|     |                   |         | +35.2 final | final     | +11.1   | 0 final   |          |     |
|     |                   |         |             |           | shift   |           |          |     |
|     |                   |         |             |           | FF      |           |          |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 30  | bd3cc57 (flow     | sign-   | +40.8       | 0         | +8.1    | 0         | 0 beyond | 54% |
|     | a1d8bd2)          | off:    | (sign-off)  |           | FF,     |           | stock;   |     |
|     |                   | PASS    |             |           | +9.9    |           | IR       |     |
|     |                   |         |             |           | shift   |           | 1.25%,   |     |
|     |                   |         |             |           | FF      |           | 1.21%    |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 31  | bd3cc57           | views   |             |           |         |           |          |     |
|     | (unit-derate      | at unit |             |           |         |           |          |     |
|     | run)              | derates |             |           |         |           |          |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 32  | bd3cc57 (commit   | release | +40.8       | 0         | +8.1    | 0         | 0 beyond | 54% |
|     | f89ca81, release  | run:    | (sign-off)  |           | FF,     |           | stock;   |     |
|     | 2.0)              | PASS,   |             |           | +9.9    |           | IR       |     |
|     |                   | handoff |             |           | shift   |           | 1.25%,   |     |
|     |                   |         |             |           | FF      |           | 1.21%    |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 33  | bd3cc57 (flow     | final,  | -45.0       | -638.9    | +9.7    | 1 track   | 0 router | 55% |
|     | 0fb33d6, spare    | spares  | placed;     | placed; 0 | FF,     | (global), |          |     |
|     | cells)            |         | +33.7 final | final     | +7.5    | 0 final   |          |     |
|     |                   |         |             |           | shift   |           |          |     |
|     |                   |         |             |           | FF      |           |          |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 34  | bd3cc57 (run 33's | sign-   | +39.4       | 0         | +9.4    | 0         | 0 beyond | 55% |
|     | layout)           | off:    | (sign-off)  |           | FF,     |           | stock;   |     |
|     |                   | PASS;   |             |           | +8.1    |           | IR       |     |
|     |                   | view    |             |           | shift   |           | 1.35%,   |     |
|     |                   | side    |             |           | FF      |           | 1.23%    |     |
|     |                   | fails   |             |           |         |           |          |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 35  | bd3cc57 (flow     | final,  | -45.0       | -638.9    | +10.1   | 2 tracks  | 0 router | 55% |
|     | 2eddfb3, port     | spares  | placed;     | placed; 0 | FF,     | (global), |          |     |
|     | buffer at the     |         | +42.7 final | final     | +8.2    | 0 final   |          |     |
|     | pin)              |         |             |           | shift   |           |          |     |
|     |                   |         |             |           | FF      |           |          |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 36  | bd3cc57 (run 35's | sign-   | +48.3       | 0         | +9.8    | 0         | 0 beyond | 55% |
|     | layout, commit    | off:    | (sign-off)  |           | FF,     |           | stock;   |     |
|     | d537ffb)          | PASS    |             |           | +7.6    |           | IR       |     |
|     |                   |         |             |           | shift   |           | 1.37%,   |     |
|     |                   |         |             |           | FF      |           | 1.23%    |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 37  | bd3cc57 (commit   | release | +48.3       | 0         | +9.8    | 0         | 0 beyond | 55% |
|     | 2c912ee, release  | run:    | (sign-off)  |           | FF,     |           | stock;   |     |
|     | 2.1)              | PASS,   |             |           | +7.6    |           | IR       |     |
|     |                   | handoff |             |           | shift   |           | 1.37%,   |     |
|     |                   |         |             |           | FF      |           | 1.23%    |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 38  | bd3cc57 with      | fix:    | +42.7       | 0         | +35.9   | 0 (fix's  | 0 router | 55% |
|     | eco/ patches      | final   |             |           | SS,     | nets)     |          |     |
|     | (release 2.1      |         |             |           | +10.1   |           |          |     |
|     | database)         |         |             |           | FF      |           |          |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 39  | bd3cc57 with      | sign-   | +48.3       | 0         | +9.8    | 0         | 0 beyond | 55% |
|     | eco/ patches      | off     | (sign-off)  |           | FF,     |           | stock;   |     |
|     | (run 38's fix,    | 2.2:    |             |           | +7.6    |           | IR       |     |
|     | commit 835d2d2)   | PASS    |             |           | shift   |           | 1.37%,   |     |
|     |                   |         |             |           | FF      |           | 1.23%    |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 40  | bd3cc57 with      | release | +48.3       | 0         | +9.8    | 0         | 0 beyond | 55% |
|     | eco/ patches      | run 2.2:| (sign-off)  |           | FF,     |           | stock;   |     |
|     | (commit 1780c55,  | PASS,   |             |           | +7.6    |           | IR       |     |
|     | release 2.2)      | handoff |             |           | shift   |           | 1.37%,   |     |
|     |                   |         |             |           | FF      |           | 1.23%    |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 41  | c72127b (release  | final   | +44.2       | 0         | +32.4   | 4 tracks  | 0 router | 54% |
|     | 2.2.1, new        |         |             |           | SS,     |           |          |     |
|     | layout)           |         |             |           | +12.2   |           |          |     |
|     |                   |         |             |           | FF      |           |          |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 42  | 2f56fae (run 41's | sign-   | +52.0       | 0         | +11.3   | 0         | 0 beyond | 54% |
|     | layout)           | off:    | (sign-off)  |           | FF,     |           | stock;   |     |
|     |                   | PASS    |             |           | +10.0   |           | IR       |     |
|     |                   |         |             |           | shift   |           | 1.49%,   |     |
|     |                   |         |             |           | FF      |           | 1.35%    |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 43  | 8fbd5cf (release  | release | +52.0       | 0         | +11.3   | 0         | 0 beyond | 54% |
|     | 2.2.1)            | run:    | (sign-off)  |           | FF,     |           | stock;   |     |
|     |                   | PASS,   |             |           | +10.0   |           | IR       |     |
|     |                   | handoff |             |           | shift   |           | 1.49%,   |     |
|     |                   |         |             |           | FF      |           | 1.35%    |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 44  | 0146fbf (release  | final   | +35.6       | 0         | +32.7   | 3 tracks  | 0 router;| 54% |
|     | 2.2.2, new        |         |             |           | SS,     |           | IR       |     |
|     | layout)           |         |             |           | +10.1   |           | 1.67%,   |     |
|     |                   |         |             |           | FF      |           | 1.70%    |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 45  | 0146fbf, tree     | final   | +35.2       | 0         | +27.6   | 2 tracks  | 0 router;| 54% |
|     | buffers over the  |         |             |           | SS,     |           | IR       |     |
|     | ground straps     |         |             |           | +10.1   |           | 1.25%,   |     |
|     |                   |         |             |           | FF      |           | 1.12%    |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 46  | f420e1f (run 45's | sign-   | +40.5       | 0         | +6.6    | 0         | 0 beyond | 54% |
|     | layout)           | off:    | (sign-off)  |           | FF,     |           | stock;   |     |
|     |                   | PASS    |             |           | +8.9    |           | IR       |     |
|     |                   |         |             |           | shift   |           | 1.25%,   |     |
|     |                   |         |             |           | FF      |           | 1.12%    |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
| 47  | aae90f8 (release  | release | +40.5       | 0         | +6.6    | 0         | 0 beyond | 54% |
|     | 2.2.2)            | run:    | (sign-off)  |           | FF,     |           | stock;   |     |
|     |                   | PASS,   |             |           | +8.9    |           | IR       |     |
|     |                   | handoff |             |           | shift   |           | 1.25%,   |     |
|     |                   |         |             |           | FF      |           | 1.12%    |     |
+-----+-------------------+---------+-------------+-----------+---------+-----------+----------+-----+
