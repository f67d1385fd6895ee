# TEST CLOCK
create_clock -name clk_f -period 10000 [get_ports clk_f]

# TEST CONTROLS
# Test mode: the bypass muxes put every register on clk_f, so the divider
# and the ring clock drop out.
set_case_analysis 1 [get_ports test_mode]

# UNCERTAINTY
set_clock_uncertainty -setup 300 [get_clocks clk_f]
set_clock_uncertainty -hold 8 [get_clocks clk_f]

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

# clk_ring clocks nothing in test mode and is timed as a plain input.
set inputs [get_ports {clk_ring div_sync rst_n scan_en scan_in[*] adc_data[*] adc_valid fire_start fire_second ring_in_data[*] ring_in_valid ring_rst_n}]
set test [at_mean_arrival clk_f]
set_input_delay {*}$test -max 3000 $inputs
set_input_delay {*}$test -min 0 $inputs
set_output_delay {*}$test -max 3000 [all_outputs]
set_output_delay {*}$test -min 0 [all_outputs]
