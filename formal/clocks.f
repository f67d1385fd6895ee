--ignore-assertions
--top rxc_clocks
rxc_clock_mux.sv
rxc_clock_delay.sv
rxc_divider.sv
rxc_clocks.sv
AO22x2_ASAP7_75t_R.sv
BUFx2_ASAP7_75t_R.sv
INVx2_ASAP7_75t_R.sv
