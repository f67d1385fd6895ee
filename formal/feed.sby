[tasks]
prove
reach

[options]
prove: mode prove
reach: mode bmc
reach: depth 800
multiclock on
timeout 900

[engines]
prove: abc pdr
reach: abc bmc3

[script]
read_slang -F clocks.f
prove: read_slang -F feed.f
reach: read_slang -G REACH=1 -F feed.f
cutpoint -blackbox
prep -top rxc_formal_feed
formalff -clk2ff w:clock %co:+[CLK] t:$dff %i

[files]
clocks.f
feed.f
rxc_cor_protocol.sv
rxc_formal_feed.sv
../rtl/rxc_sync.sv
../rtl/rxc_clock_mux.sv
../rtl/rxc_clock_delay.sv
../rtl/rxc_clock_gate.sv
../rtl/rxc_divider.sv
../rtl/rxc_clocks.sv
../rtl/rxc_reset_ctrl.sv
../rtl/rxc_fir.sv
../rtl/rxc_demod.sv
../rtl/rxc_ram_store.sv
../rtl/rxc_bf_delays.sv
../rtl/rxc_bf_partial.sv
../rtl/rxc_bf_interp.sv
../rtl/rxc_bf_weight.sv
../rtl/rxc_beamformer.sv
../rtl/rxc_ram_delay1.sv
../rtl/rxc_ram_delay2.sv
../rtl/rxc_ram_delay4.sv
../rtl/rxc_ram_delay8.sv
../rtl/rxc_cor_stage.sv
../rtl/rxc_correlator.sv
../models/AO22x2_ASAP7_75t_R.sv
../models/BUFx2_ASAP7_75t_R.sv
../models/INVx2_ASAP7_75t_R.sv
../models/ICGx1_ASAP7_75t_R.sv
../models/fakeregfile_128x64.sv
../models/fakeram_32x46.sv
../models/fakeregfile_64x64.sv
../models/fakeram_256x64.sv
../models/fakeram7_128x64.sv
