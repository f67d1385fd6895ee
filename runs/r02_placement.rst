Run 02: floorplan and placement of the full netlist
===================================================

The floorplan script sized the core from the synthesized cell area with scan
flops swapped in (7,304 um2) and the macro area (9,263 um2) at 52%, which
gave a core of 145.7 by 218.7 um. Global placement with scan stitched into
eight chains of 1,460 registers followed.

From the placement report::

    utilization at global placement 0.5255 (cells 7487.5 um2, macros 9263.1 um2)
    u_bf.u_partial.rotated_i[0][15]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  832.15  839.01   -6.86 (VIOLATED)
    u_dec.u_filter_q.sum_inner[22]$_DFF_P_/D (SDFHx2_ASAP7_75t_R) 1683.65 1589.96   93.69 (MET)
    u_acc.u_cordic.y_stage[1][19]$_DFF_P_/D (SDFHx2_ASAP7_75t_R) 3416.23 3130.59  285.64 (MET)

The worst path is the beamformer's rotation select, a chain of AO21 cells
behind one register with 31 loads. At -6.9 ps it is well within the 5% of
the period (44 ps) that this stage may miss, so no RTL change was made;
global routing showed no overflow and 6.9% of the tracks used. The floorplan
check passed every group, and refused a copy of the DEF with adc_data[0]
moved to the east edge.
