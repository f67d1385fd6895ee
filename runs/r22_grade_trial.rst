Run 22: first placement at 1.28 GHz
====================================

Release 1.1's sources, folded into ``rtl/``, were synthesized against the
grade's constraints (clk_f 781.25 ps, 3% setup uncertainty) with the
synthesis settings of release 1.0 and placed in the frozen floorplan. The
netlist had 40,200 cells. Placement with scan put 7,521.7 um2 of cells in
the core (52.62%), 191 um2 over release 1.0's 7,330.4 um2.

Worst placed slack of each clock at SS, ideal clocks, from the placement
report::

    u_cor.u_stage4.out_a[21]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  683.99  781.24  -97.25 (VIOLATED)
    u_bf.u_interp.term_q_946[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  715.48  772.83  -57.35 (VIOLATED)
    u_bf.u_delays.read_address[13]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  716.77  749.95  -33.17 (VIOLATED)
    u_bf.u_weight_i.sum_vector[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  704.72  734.31  -29.59 (VIOLATED)
    u_dec.u_filter_i.sum_inner[22]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1473.15 1459.69   13.45 (MET)
    u_acc.u_cordic.y_stage[2][23]$_DFF_P_/D (SDFHx2_ASAP7_75t_L) 3001.35 2709.05  292.30 (MET)

Only clk_f failed, with 29 endpoints and -443 ps in total. The plan's
estimate, scaled from release 1.0's first placement, had the CORDIC at
-132 ps on clk_q and the decimator's filter sum at -115 ps on clk_h. On this
netlist they pass by 292 and 13 ps, so neither is cut (review row G3).

The worst path starts at the correlator's fourth stage, at ``second_3``.
The branch select ``weight ^ second_3`` passes an inverter, an AO22 and a
fan-out tree of three inverters to 44 loads before the first XNOR of the
adder, 276 ps after the clock. The adder itself then takes the rest of the
period. The select depends only on registers that are known a cycle early,
so it is registered there (run 23).

The interpolator's pre-adds, the beamformer's read address and the weight
tree follow within 60 ps. Their cells are still the first sizes of
placement, and the read address also carries the 126-sample limit behind
the 16-way delay select.
