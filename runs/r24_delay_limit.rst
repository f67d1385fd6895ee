Run 24: the delay limit moved to the copy
=========================================

The 126-sample limit of the beamformer's integer delay now acts as the
delays are copied at the tag, on each of the 64 entries. Of 127 only bit 0
changes, so each entry gains one AND term, and the read address is a 16-way
select and a subtraction. The netlist had 41,262 cells (SLVT 6.7%) and
placement 7,512.8 um2 of cells (52.59%), 182 um2 over release 1.0.

+--------------------------------------+----------+----------+
| Worst placed slack at SS (ps)        | Run 23   | Run 24   |
+======================================+==========+==========+
| clk_f                                | -39.96   | -30.11   |
+--------------------------------------+----------+----------+
| clk_h                                | +54.88   | -23.13   |
+--------------------------------------+----------+----------+
| clk_q                                | +108.42  | +79.81   |
+--------------------------------------+----------+----------+
| clk_f total                          | -477.9   | -270.1   |
+--------------------------------------+----------+----------+
| ``u_bf.u_delays.read_address``       | -31.04   | +12.21   |
+--------------------------------------+----------+----------+
| ``u_cor.u_stage*.out_a``             |          | -7.45    |
+--------------------------------------+----------+----------+

The worst endpoints of each clock::

    u_bf.u_weight_i.sum_vector[29]$_DFF_P_/D (VIOLATED) -30.11
    u_dec.u_filter_q.sum_outer[22]$_DFF_P_/D (VIOLATED) -23.13
    u_acc.u_cordic.y_stage[2][22]$_DFF_P_/D (MET) 79.81

Every clock is now within -39 ps at placement, and the trial is closed. The
clk_h and clk_q figures moved by a redraw of synthesis, not by the change:
the decimator and the CORDIC were not touched. The weight tree and the
decimator's filter sum are left to the repairs (run 25).

The same RTL synthesized at the default effort gave -34.87 ps
(``u_reset.release_count[4]``), -699 ps in total and 7,539.6 um2 at
placement, so synthesis stays at high effort.
