# SIZING
# The outline was frozen with the RTL; doc/floorplan.rst derives it.
set flow(core_size)          {145.854 218.700}   ;# width height
set flow(core_margin)        1.08   ;# die edge to core, four rows
set flow(utilization)        0.52   ;# cells with scan and macros over the core, at global placement
set flow(utilization_band)   0.01   ;# allowed distance from the planned utilization
set flow(max_placed_util)    0.62   ;# ceiling after repair_design

# MACROS
set flow(macro_halo)         1.08   ;# hard keep-out, rows are cut this far from a macro
set flow(macro_halo_y)       0.54
set flow(hold_buffers)       5      ;# hold buffers kept room for, per macro input
set flow(hold_buffer_cell)   BUFx2_ASAP7_75t_R
set flow(macro_hold_extra)   14.0   ;# ps added to the hold margin at macro inputs
set flow(buffer_channel)     14.0   ;# least width between the two line buffers
set flow(store_column_x)     0.22   ;# share of the core width
set flow(column_gap)         2.16   ;# between stacked macros
set flow(correlator_channel) 9.72   ;# between the two flanks of the correlator
set flow(correlator_x)       0.6    ;# share of the way from the store column to the line buffers

# TRACKS AND LAYERS
set flow(signal_layers)      {M2 M7}
set flow(clock_layers)       {M4 M7}
set flow(power_layers)       {M8 M9}
set flow(m7_pitch)           0.064
set flow(m7_offset)          0.016
set flow(m7_period)          3      ;# every third M7 track is kept for the top
set flow(m7_reserved)        2      ;# index within the period of the reserved track
set flow(m7_width)           0.032
set flow(m7_spacing)         0.032

# TAPS
set flow(tap_cell)           TAPCELL_ASAP7_75t_R
set flow(tap_distance)       25.0
set flow(tap_reach)          30.0   ;# farthest a cell may be from a tap along its row

# POWER GRID
set flow(m5_strap)           {0.12 0.072 5.4 0.3}     ;# width spacing pitch offset
set flow(m6_strap)           {0.288 0.096 5.4 0.513}
set flow(m8_strap)           {1.6 3.8 10.8}           ;# width spacing pitch
set flow(m9_strap)           {1.6 1.088 5.376}        ;# width spacing pitch, offset from the M7 grid
set flow(macro_m5_strap)     {0.12 0.072 1.08 0.192}  ;# width spacing pitch offset, from the macro's edge
set flow(macro_grid_halo_y)  0.36                     ;# grid keep-out above and below a macro
set flow(m8_rc)              8.4e-3
set flow(m9_rc)              8.9e-3

# PINS
set flow(pin_layer_h)        M4     ;# west and east edges
set flow(pin_layer_v)        M5     ;# north and south edges
set flow(pin_pitch)          1.2
set flow(port_buffer_reach)  10.0   ;# farthest an input's first cell may stand from its pin

# SCAN
set flow(scan_chains)        8
set flow(async_inputs)       {rst_n ring_rst_n}
set flow(clock_families)     {{clk_f clk_h clk_q} {clk_ring}}
set flow(scan_pairs)         {
  DFFHQNx1 SDFHx1
  DFFHQNx2 SDFHx2
  DFFHQNx3 SDFHx3
}
# The checker's own view of the clocks: what each register's clock comes
# from, through buffers and clock gates.
set flow(clock_roots) {
  core {{port clk_f} u_clocks.u_mux_h.u_mux u_clocks.u_mux_q.u_mux}
  ring {{port clk_ring} u_clocks.u_mux_r.u_mux}
}

# PLACEMENT
# Cells the repairs may not choose, as in synthesis but for the scan flops.
set flow(dont_use)           {*x1p*_ASAP7* *xp*_ASAP7* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}
set flow(place_density)      0.62

# SPARE CELLS
# One mix a group, in two rows: the flops and tie cells, then the gates.
# The flops are the design's own scan flop; no master is SLVT.
set flow(spare_prefix)       spare_
set flow(spare_rows)         {
  {flop_a SDFHx1_ASAP7_75t_R flop_b SDFHx1_ASAP7_75t_R tie_lo TIELOx1_ASAP7_75t_R tie_hi TIEHIx1_ASAP7_75t_R}
  {inv_1 INVx1_ASAP7_75t_R inv_2 INVx2_ASAP7_75t_R buf_2 BUFx2_ASAP7_75t_R buf_4 BUFx4_ASAP7_75t_R
   nand2 NAND2xp5_ASAP7_75t_R nor2 NOR2xp33_ASAP7_75t_R aoi21 AOI21xp5_ASAP7_75t_R oai21 OAI21xp5_ASAP7_75t_R
   ao22 AO22x1_ASAP7_75t_R xor2 XOR2xp5_ASAP7_75t_R xnor2 XNOR2xp5_ASAP7_75t_R}
}
# Cells whose inputs the tie-high cell drives; the tie-low cell drives the
# rest, the flops' SE among them. The split keeps each tie net near 15 pins.
set flow(spare_tie_high)     {nand2 nor2 aoi21 oai21 ao22}
set flow(spare_reach)        16.0   ;# farthest a cell centre may be from the nearest spare of each master
set flow(spare_margin)       0.2    ;# kept below that by the placing stage
set flow(spare_pitch)        18.0   ;# grid pitch in open area
set flow(spare_port_clearance) 3.24 ;# strip kept clear inside the core at each pin, for the port buffers
