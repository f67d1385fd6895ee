Run 27: release 2.0 to sign-off
===============================

The RTL of commit 54c8eb0 and the flow of commit a1d8bd2 were built from
synthesis to GDS with 4 threads, and ``make signoff`` ran the sign-off
command with ``--record`` and 10 jobs (33 minutes), then the own checks, the
bad inputs, the planted faults, the ring of sixteen, the mutant proof and the
view check (70 minutes in all).

The sign-off command ended::

    SIGNOFF OPEN rxcorr-final (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels, faults, record

Every open item is the locked bench's ``cancel`` run, which stops at the
grade's period on a negative wait of its own and stands in the pending list
(verification notes, Release 2.0)::

    bench run/test=cancel fail %Error: .../verilated_timing.cpp:76: %Error: Encountered process that should've been resumed at an earlier simulation time. Missed a time slot?
    gatesim synth/test=cancel fail fails from seed1, seed2, seed3, ones: ...
    gatesim final/test=cancel fail fails from seed1, seed2, seed3, ones: ...

The other eleven runs pass on the RTL and on both netlists from three random
starts and from all ones. Lines of the report for the rest::

    slack setup/func/SS pass 0.043941 ns (at least 0), u_bf.u_partial.rotated_q[3][9]$_DFF_P_/QN to u_bf.u_partial.sum_q[17]$_DFF_P_/D
    slack hold/func/FF pass 0.009791 ns (at least 0), u_demod.adc_data_reg[69]$_DFF_P_/QN to u_bf.u_interp.history_q[5][38]$_DFFE_PP_/SI
    slack hold/shift/FF pass 0.010837 ns (at least 0), u_demod.g_channel[1].u_fir_q.taps[6][6]$_DFF_P_/QN to u_demod.g_channel[3].u_fir_i.taps[6][5]$_DFF_P_/SI
    ir drop/VDD pass 1.251 % (at most 3), 8.76 mV at u_cor.u_stage1.g_delay1.u_ram.u_macro (80.26, 125.376)
    ir drop/VSS pass 1.3926 % (at most 3), 9.75 mV at clkbuf_1_0_0_clk_f (49.032, 113.94)
    power total pass 96.82 mW on the run test=workload, mode func, corner TT
    goals ir_drop_pct pass 1.3926 (at most 2.25)
    frozen pins pass 0 changes
    lvs opens pass 0 of 53459 nets open
    clocks port_skew/func/SS/clk_q pass 0.0082898 ns (at most 0.15625), 0 of 134 port registers over

+-------------------------------------+-------------------+-------------------+
| Figure                              | Release 1.1       | Release 2.0       |
|                                     | (run 19, 1.125    | (run 27, 1.28     |
|                                     | GHz)              | GHz)              |
+=====================================+===================+===================+
| Setup SS / TT / FF, functional      | +59.5 / +303.8 /  | +43.9 / +214.2 /  |
|                                     | +351.9 ps         | +256.6 ps         |
+-------------------------------------+-------------------+-------------------+
| Hold SS / TT / FF, functional       | +31.2 / +20.7 /   | +31.7 / +19.9 /   |
|                                     | +10.4 ps          | +9.8 ps           |
+-------------------------------------+-------------------+-------------------+
| Hold FF, shift                      | +7.9 ps           | +10.8 ps          |
+-------------------------------------+-------------------+-------------------+
| Synthesized cells                   | 39,923            | 41,252            |
+-------------------------------------+-------------------+-------------------+
| Cell area (sign-off)                | 7,829.9 um2       | 7,792.8 um2       |
+-------------------------------------+-------------------+-------------------+
| Power at TT                         | 84.7 mW           | 96.8 mW           |
+-------------------------------------+-------------------+-------------------+
| Drop VDD / VSS                      | 2.34% / 1.77%     | 1.25% / 1.39%     |
+-------------------------------------+-------------------+-------------------+
| Excess latency                      | 184               | 184               |
+-------------------------------------+-------------------+-------------------+
| Router violations, DRC beyond stock | 0, 0              | 0, 0              |
+-------------------------------------+-------------------+-------------------+

The own checks: the scan flush passes on all eight chains (1,464 and 1,465
flops) once the chain table was brought to release 2.0's lengths, since
``make signoff`` first judged them against release 1.0's table and failed.
The four-state reset check passes, the clock check gives insertion of
309.7, 305.9 and 319.5 ps on clk_f, clk_h and clk_q at SS, at most 28.1 ps
of skew within a clock and 12.7 ps between clocks at crossings, in both
modes and at both corners. The layout check gives 6.7% SLVT and passes the
floorplan groups, the latency is 184 clk_f cycles at both reset offsets on
the final netlist, and the drop split passes. Every bad input was refused,
the cancel cases at the grade pass, and the ring of sixteen passes.

The mutant proof failed in this run. Its witness for the producers (a frame's
last slot followed by a tag frame with the other sequence bit), searched by
ABC's pdr, ran into sby's 900 s limit::

    SBY 21:05:41 [feed_reach] summary: engine_0 (abc pdr) did not return a status
    SBY 21:05:41 [feed_reach] DONE (TIMEOUT, rc=8)

The proof itself had passed (feed, cone, queue and compare). The witness is
a search for a counterexample, so it now runs as bounded model checking
(ABC's bmc3 to 800 steps), which finds it at step 183 in 6 s. With that
change ``make prove-mutant`` passes in 85 s and its case in 69 s.

The view check failed on one group. The timing model's hold arc of
``ring_in_valid`` is pessimistic against flat timing, by more as the corner
is slower::

    VIEWS CHECK FAIL: slow ring_in hold: model 52.65 ps against 58.88 ps flat, -6.23 ps, over 5 ps
    ring_in   hold        32.34      32.34      32.34      28.98    -3.36      (TT)
    ring_in   hold        15.42      15.42      15.42      14.39    -1.03      (FF)

Every other port group agrees within 0.51 ps at all three corners. The
port's early path to the ring registers carries hold buffers
(``hold6891``, HB1xp67), and a difference that grows with the corner's
delay fits a derate counted twice on that path, but the cause was not
found. The model errs on the safe side for the top, and the miss stands in
the pending list with its figures.

Not judged in this run: coverage and mutants at the grade's period, which
``make bench-long-period`` covers at 0.888889 ns, and DRC outside the 69
windows that the deck drew.
