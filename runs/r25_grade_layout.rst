Run 25: run 24's netlist to the final layout, and its drop
==========================================================

Run 24's netlist was taken through the flow as it stood for release 1.1
(clock tree, repair, routing, fill) with 4 threads, and the sign-off
command's drop analysis was run on the result alone
(``--only ir``, 20 minutes, most of it the workload on the netlist).

Timing came out with room at every corner, from the flow's own extraction:

+------------------------------+-----------+
| Figure                       | Run 25    |
+==============================+===========+
| Setup, functional, SS        | +40.6 ps  |
+------------------------------+-----------+
| Hold, functional, SS / FF    | +32.8 /   |
|                              | +6.9 ps   |
+------------------------------+-----------+
| Hold, shift, FF              | +11.5 ps  |
+------------------------------+-----------+
| Router violations            | 0         |
+------------------------------+-----------+
| Global route overflow        | 0 (M3 and |
|                              | M4 at 15% |
|                              | of their  |
|                              | tracks)   |
+------------------------------+-----------+
| Latest register, clk_f /     | 301.6 /   |
| clk_h / clk_q at SS          | 296.6 /   |
|                              | 296.8 ps  |
+------------------------------+-----------+
| Crossing skew bound at SS    | 8.8, 17.5,|
| (f/h, f/q, h/q)              | 12.4 ps   |
+------------------------------+-----------+

The drop did not. With the macros at the grade's 4.56 and 3.42 mW::

    ir drop/VDD 2.6521 % (at most 3), 18.6 mV at u_cor.u_stage1.g_delay1.u_ram.u_macro (80.26, 125.376)
    ir drop/VSS 2.003 % (at most 3), 14 mV at u_cor.u_stage1.g_delay1.u_ram.u_macro (80.26, 125.376)

Both are over what the slice may take at the grade, 2.25% on VDD and 1.60%
on VSS. The points over 1.60% on VSS were three, all at the correlator's
first two delay macros::

    u_cor.u_stage1.g_delay1.u_ram.u_macro                        80.26  125.38 14.02 mV 2.003%
    clkbuf_macro_u_cor_u_stage2_g_delay2_u_ram_u_macro_rclk      75.44  115.56 13.30 mV 1.900%
    u_cor.u_stage2.g_delay2.u_ram.u_macro                        81.40  103.68 11.62 mV 1.660%

The currents of release 1.1's analysis show where the stage 1 macro's
drop comes from. Its 4.9 mA rises through the M6 to M9 stacks over it, two
on VDD at x = 81.23 um (1.70 and 1.57 mA) and three on VSS at x = 78.54 um.
A stack has three V6, four V7 and three V8 cuts, about 6 ohm, so the two
VDD stacks alone take some 11 mV. The macro's own M4 rails and the M5
straps take the rest. The second point is the copy of the clock leaf that
drives the stage 2 macro's clock pins, a BUFx16f at the end of its row by
the macro's halo, which draws its current along 3.7 um of M2 rail from the
nearest ground strap at x = 71.77 um.

Both causes are in the grid and the placement of the clock copies, not in
the RTL. Run 26 adds straps over the two macros and moves the copies onto
a strap.
