Run 30: release 2.0 signed off at 1.28 GHz
==========================================

``make signoff`` ran on run 29's layout (RTL of commit bd3cc57, the bench
with the corrected ring edge search) with ``--record`` and 10 jobs, then the
own checks, their bad inputs, the planted faults, the ring of sixteen, the
mutant proof and the view check (60 minutes in all, 36 of them the sign-off
command). The command ended::

    SIGNOFF PASS rxcorr-final: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

and ``make signoff`` returned 0, so every own check passed. Lines of the
report::

    slack setup/func/SS pass 0.040817 ns (at least 0), u_bf.u_interp.a3_i[1]$_DFF_P_/QN to u_bf.u_interp.term_q_946[20]$_DFF_P_/D
    slack hold/func/FF pass 0.008106 ns (at least 0), u_reset.rst_h$_DFF_P_/QN to u_bf.u_delays.delay_copy[36][3]$_DFFE_PP_/SI
    slack hold/shift/FF pass 0.00989 ns (at least 0), u_bf.u_partial.word[54]$_DFF_P_/QN to u_demod.store_data[47]$_DFF_P_/SI
    ir drop/VDD pass 1.2537 % (at most 3), 8.78 mV at u_cor.u_stage1.g_delay1.u_ram.u_macro (80.26, 125.376)
    ir drop/VSS pass 1.2127 % (at most 3), 8.49 mV at rebuffer2602 (49.464, 116.64)
    power total pass 96.03 mW on the run test=workload, mode func, corner TT
    coverage lines pass 99.672 % (at least 90), 608 of 610 covered; not rtl/rxc_decimator.sv:97, rtl/rxc_decimator.sv:98
    coverage branches pass 99.583 % (at least 90), 239 of 240 covered; not rtl/rxc_decimator.sv:97 (if)
    mutants all pass 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    mutants control pass 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    lvs opens pass 0 of 52697 nets open
    size cells pass 41039 cells (at most 1.2e+05), buffers and ties aside; 80000 planned

+-------------------------------------+-------------------+-------------------+
| Figure                              | Run 27            | Run 30            |
+=====================================+===================+===================+
| Sign-off verdict                    | OPEN (locked      | PASS              |
|                                     | bench's cancel)   |                   |
+-------------------------------------+-------------------+-------------------+
| Setup SS / TT / FF, functional      | +43.9 / +214.2 /  | +40.8 / +221.3 /  |
|                                     | +256.6 ps         | +255.4 ps         |
+-------------------------------------+-------------------+-------------------+
| Hold SS / TT / FF, functional       | +31.7 / +19.9 /   | +34.7 / +19.0 /   |
|                                     | +9.8 ps           | +8.1 ps           |
+-------------------------------------+-------------------+-------------------+
| Setup SS / TT / FF, shift           | +4,819.8 /        | +5,446.5 /        |
|                                     | +5,436.3 /        | +5,840.4 /        |
|                                     | +5,777.3 ps       | +6,060.5 ps       |
+-------------------------------------+-------------------+-------------------+
| Hold SS / TT / FF, shift            | +31.7 / +19.9 /   | +30.4 / +21.4 /   |
|                                     | +10.8 ps          | +9.9 ps           |
+-------------------------------------+-------------------+-------------------+
| Synthesized cells                   | 41,252            | 41,061            |
+-------------------------------------+-------------------+-------------------+
| Cell area (sign-off)                | 7,792.8 um2       | 7,713.8 um2       |
+-------------------------------------+-------------------+-------------------+
| Power at TT                         | 96.8 mW           | 96.0 mW           |
+-------------------------------------+-------------------+-------------------+
| Drop VDD / VSS                      | 1.25% / 1.39%     | 1.25% / 1.21%     |
+-------------------------------------+-------------------+-------------------+
| Wire length                         | 213,599 um        | 206,292 um        |
+-------------------------------------+-------------------+-------------------+
| Excess latency                      | 184               | 184               |
+-------------------------------------+-------------------+-------------------+
| Coverage, lines / branches          | not judged        | 608 of 610 / 239  |
|                                     |                   | of 240            |
+-------------------------------------+-------------------+-------------------+
| Router violations, DRC beyond stock | 0, 0              | 0, 0              |
+-------------------------------------+-------------------+-------------------+

The own checks:

- The scan flush passes on all eight chains (1,464 registers on chains 0
  and 4, 1,465 on the others), and the four-state reset check passes.
- Clock check, latest register at SS in functional mode: 302.1 ps on
  clk_f, 290.9 ps on clk_h, 317.9 ps on clk_q and 297.0 ps on clk_ring
  (323.8 ps on clk_q in shift). Skew within a clock is at most 30.2 ps
  (clk_q), and between clocks at crossings at most 10.3 ps at SS and 6.6 ps
  at FF in functional mode, 11.2 ps in shift.
- The layout has 3.9% SLVT cells, the floorplan groups pass (52.03% at the
  floorplan with scan, 53.22% after placement and repair), and the M7
  reservation holds on 1,542 tracks.
- The latency is 184 clk_f cycles at both reset-to-``div_sync`` offsets on
  the final netlist, and the drop split passes (1.25% against 2.25% on VDD,
  1.21% against 1.60% on VSS).
- Every bad input was refused, the planted mute and cancel faults were
  caught, the ring of sixteen passes, and the mutant proof and its case
  pass.
- The view check, which then compared port groups only, passes. The
  stand-alone SDC agrees with the mode SDC within 0.01 ps, and the models
  agree with flat timing within 4.32 ps for every port group. The ring_in
  group's hold is the largest gap (60.05 ps in the model against 64.37 ps
  flat at SS). Run 31 takes that gap apart and finds larger errors on single
  ports, which the check now judges too.

The clock tree is smaller than run 27's (379 buffers against 469), with the
same insertion targets met. The thinnest margin is still hold at FF, now
+8.1 ps in functional mode on a scan input and +9.9 ps in shift, on top of
the 8 ps hold uncertainty.

Not judged in this run: DRC outside the 69 windows that the deck drew.
