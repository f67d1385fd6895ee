# CLK_F
create_clock -name clk_f -period 781.25 [get_ports clk_f]

# CLK_H AND CLK_Q
# Declared at the bypass mux outputs, where the divided trees start, and not
# on the divider registers, so that the tree builder sees one clock a root.
create_generated_clock -name clk_h -source [get_ports clk_f] -edges {1 3 5} [get_pins u_clocks.u_mux_h.u_mux/Y]
# Same for the quarter-rate branch.
create_generated_clock -name clk_q -source [get_ports clk_f] -edges {1 5 9} [get_pins u_clocks.u_mux_q.u_mux/Y]

# CLK_RING
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
# Functional mode: the ring mux's test branch (clk_f) never reaches the ring
# registers, and the timer does not see that from test_mode alone.
set_disable_timing -from B1 -to Y [get_cells u_clocks.u_mux_r.u_mux]

# TEST CONTROLS
# Functional mode: the bypass muxes pass the divider and the ring clock.
set_case_analysis 0 [get_ports test_mode]
# Functional mode: the scan flops and clock gates see no shift.
set_case_analysis 0 [get_ports scan_en]

# UNCERTAINTY
set_clock_uncertainty -setup 23.44 [get_clocks clk_f]
set_clock_uncertainty -setup 46.88 [get_clocks clk_h]
set_clock_uncertainty -setup 93.75 [get_clocks clk_q]
set_clock_uncertainty -setup 300 [get_clocks clk_ring]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
foreach macro {fakeram7_2048x39 fakeregfile_128x64 fakeram_256x64 fakeram7_128x64 fakeregfile_64x64 fakeram_32x46} {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl

set quarter [at_mean_arrival clk_q]
set_input_delay {*}$quarter -max 1600 [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$quarter -min 0 [get_ports {adc_data[*] adc_valid}]
set_input_delay {*}$quarter -max 1950 [get_ports {fire_start fire_second}]
set_input_delay {*}$quarter -min 0 [get_ports {fire_start fire_second}]
set_output_delay {*}$quarter -max 1800 [get_ports {env_valid env_first env_beam[*] env_data[*]}]
set_output_delay {*}$quarter -min 0 [get_ports {env_valid env_first env_beam[*] env_data[*]}]

set full [at_mean_arrival clk_f]
set_input_delay {*}$full -max 400 [get_ports div_sync]
set_input_delay {*}$full -min 0 [get_ports div_sync]
set_input_delay {*}$full -max 300 [get_ports {scan_in[*]}]
set_input_delay {*}$full -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$full -max 300 [get_ports {scan_out[*]}]
set_output_delay {*}$full -min 0 [get_ports {scan_out[*]}]

set ring [at_mean_arrival clk_ring]
set_input_delay {*}$ring -max 4000 [get_ports {ring_in_data[*] ring_in_valid}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data[*] ring_in_valid}]
set_output_delay {*}$ring -max 4000 [get_ports {ring_out_data[*] ring_out_valid}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data[*] ring_out_valid}]

# ASYNCHRONOUS RESETS
# The resets only enter two-register synchronizers. The input delays give
# the timer a start, and the bounds below replace the clocked checks.
set_input_delay -clock clk_f 0 [get_ports rst_n]
set_input_delay {*}$ring -max 4000 [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]
# rst_n must reach its synchronizer within one clk_f period.
set_max_delay 781.25 -ignore_clock_latency -from [get_ports rst_n]
# ring_rst_n leaves the ring 4 ns after its edge like the other ring inputs,
# and then has one clk_f period to reach the clk_q and ring synchronizers.
set_max_delay 4781.25 -ignore_clock_latency -from [get_ports ring_rst_n]
# The synchronizers take either value at any edge.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# RING CROSSINGS
# clk_ring is asynchronous to the core. Its crossings are synchronizers and
# the staging set, which stays still until the synchronized apply request
# lets clk_q copy it. The bound keeps that copy within one clk_f period.
set_max_delay 781.25 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks {clk_f clk_h clk_q}]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks {clk_f clk_h clk_q}]
# Status flags and the apply acknowledge reach the ring through synchronizers.
set_max_delay 781.25 -ignore_clock_latency -from [get_clocks {clk_f clk_h clk_q}] -to [get_clocks clk_ring]
# No hold relation exists between asynchronous clocks.
set_false_path -hold -from [get_clocks {clk_f clk_h clk_q}] -to [get_clocks clk_ring]

# FASTER TO SLOWER
# The correlator pair register in the decimator loads only at the end of an
# odd phase, which is a clk_h edge, and never on two clk_f edges in a row, so
# clk_h takes it one clk_h period after the load. The decimator asserts both
# ("pair register loaded at an even phase", "... on consecutive clk_f edges").
set_multicycle_path 2 -setup -start -from [get_cells {u_dec.pair_*}] -to [get_clocks clk_h]
# Hold is checked against the load edge itself.
set_multicycle_path 1 -hold -start -from [get_cells {u_dec.pair_*}] -to [get_clocks clk_h]
# The decimator output registers load only on a clk_h edge that is also a
# clk_q edge and hold for two clk_h cycles. The decimator asserts both
# ("output register loaded off a clk_q edge", "... on consecutive clk_h edges").
set_multicycle_path 2 -setup -start -from [get_cells {u_dec.dec_*}] -to [get_clocks clk_q]
# Hold is checked against the load edge itself.
set_multicycle_path 1 -hold -start -from [get_cells {u_dec.dec_*}] -to [get_clocks clk_q]
