Run 42: release 2.2.1 sign-off
==============================

``make signoff THREADS=4 SIGNOFF_FLAGS="--record -j 10"`` on run 41's
layout, commit 2f56fae, 48 minutes in all. The sign-off command ended::

    SIGNOFF PASS rxcorr-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and wrote its figures to ``runs/signoff.csv``. The layout itself was not
rebuilt: make found run 41's stages current, which were built with 8
threads.

+-------------------------------------+---------------------+---------------------+
| Figure (sign-off)                   | Run 36 (release     | Run 42 (release     |
|                                     | 2.1)                | 2.2.1)              |
+=====================================+=====================+=====================+
| Setup, functional, SS / TT / FF     | +48.3 / +211.6 /    | +52.0 / +213.5 /    |
|                                     | +248.1 ps           | +250.3 ps           |
+-------------------------------------+---------------------+---------------------+
| Hold, functional, SS / TT / FF      | +35.7 / +23.3 /     | +32.0 / +21.3 /     |
|                                     | +9.8 ps             | +11.3 ps            |
+-------------------------------------+---------------------+---------------------+
| Hold, shift, SS / TT / FF           | +31.7 / +17.0 /     | +28.3 / +17.1 /     |
|                                     | +7.6 ps             | +10.0 ps            |
+-------------------------------------+---------------------+---------------------+
| Cell area, wire length              | 7,990.5 um2,        | 7,866.9 um2,        |
|                                     | 207,630 um          | 208,980 um          |
+-------------------------------------+---------------------+---------------------+
| Power at TT, drop VDD / VSS         | 96.4 mW, 1.37% /    | 96.3 mW, 1.49% /    |
|                                     | 1.23%               | 1.35%               |
+-------------------------------------+---------------------+---------------------+
| Coverage, lines and branches        | 608 of 610, 239 of  | 621 of 623, 246 of  |
|                                     | 240                 | 247                 |
+-------------------------------------+---------------------+---------------------+
| Mutants, general and control        | 30 of 30, 19 of 20  | 30 of 30, 19 of 20  |
+-------------------------------------+---------------------+---------------------+
| LVS                                 | 0 opens of 53,711   | 0 opens of 52,958   |
+-------------------------------------+---------------------+---------------------+

The worst setup path at SS runs in the beamformer's weight adder
(``u_bf.u_interp.term_q_946[10]`` to ``u_bf.u_weight_q.sum_vector[16]``),
and the worst hold at FF is a scan input of the settings
(``u_bf.u_delays.delay_copy[58][1]`` to
``u_settings.g_entry[59].g_stored.value[0]/SI``, +11.3 ps). The crossings
check lists the new clk_ring to clk_q synchronizer under its own scheme.
Sign-off's draw put no mutant in the new hold logic, and the survivor is
mutant 95 as before.

The own checks all passed but the view check: scan flush, four-state reset,
clocks, layout figures, latency (184 in both runs), drop split, spare and
endpoint checks, the routed netlist's equivalence, every check's failing
case, the planted mute and cancel faults, the ring of sixteen with its case,
the mutant proof and its case, and the view side check with both view cases.
The view check failed on two setup arcs at SS::

    VIEWS CHECK FAIL: slow port ring_in_data[5] setup: model 5171.49 ps against 5177.07 ps flat, -5.58 ps, over 5 ps
    VIEWS CHECK FAIL: slow port ring_in_data[6] setup: model 5233.67 ps against 5239.21 ps flat, -5.54 ps, over 5 ps

Both are pessimistic, and the pending row carries these figures. The hold
arcs of ``ring_in_data[0]`` and ``[1]``, which the model writer gave up to
38 ps too little slack on releases 2.1 and 2.2, agree with flat timing here.
``make signoff`` therefore ended non-zero, on that listed item alone.
