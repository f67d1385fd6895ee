Run 23: correlator select registered, synthesis at high effort
==============================================================

The correlator stage now registers its branch select from the values that
the weight and the sequence bit take at the next edge, which gives the same
select in every cycle and adds no cycle. Synthesis also ran at high effort.
The netlist had 41,087 cells (SLVT 1.7%) and placement 7,503.9 um2 of cells
(52.56%).

+--------------------------------------+----------+----------+
| Worst placed slack at SS (ps)        | Run 22   | Run 23   |
+======================================+==========+==========+
| clk_f                                | -97.25   | -39.96   |
+--------------------------------------+----------+----------+
| clk_h                                | +13.45   | +54.88   |
+--------------------------------------+----------+----------+
| clk_q                                | +292.30  | +108.42  |
+--------------------------------------+----------+----------+
| clk_f total                          | -443.1   | -477.9   |
+--------------------------------------+----------+----------+
| correlator, worst ``out_a``          | -97.25   | > -31.0  |
+--------------------------------------+----------+----------+

The clk_f endpoints left::

    u_bf.u_interp.a3_i[19]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  715.35  755.31  -39.96 (VIOLATED)
    u_bf.u_interp.a1_q[18]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  715.44  751.27  -35.82 (VIOLATED)
    u_bf.u_delays.read_address[19]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  698.11  729.15  -31.04 (VIOLATED)

The interpolator paths start at an x1 register with four loads (140 ps to
its output) and pass an x1 full adder of 172 ps before the adder chain. Both
are first placement sizes, which the repair after the clock tree takes up,
so the interpolator was left as written. The read address is logic depth:
the select register's fan-out, the 16-way delay select, the limit of 127 to
126 and a 7-bit subtraction.

The netlist was taken to the end of the flow to see what the repairs make
of it. At the final stage the flow's own extraction gave +48.7 ps of setup
at SS and +10.3 ps of hold at FF, with 0 router violations.

The clk_f worst of -39.96 ps was just short of the -39 ps that closes the
trial, and the read address, which has a cause in the RTL, was cut next.
