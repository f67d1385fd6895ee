--no-implicit-memories
--top rxc_formal_feed
--blackboxed-module rxc_fir
--blackboxed-module rxc_clock_gate
--blackboxed-module rxc_ram_store
--blackboxed-module rxc_bf_delays
--blackboxed-module rxc_bf_partial
--blackboxed-module rxc_bf_interp
--blackboxed-module rxc_bf_weight
--blackboxed-module rxc_ram_delay1
--blackboxed-module rxc_ram_delay2
--blackboxed-module rxc_ram_delay4
--blackboxed-module rxc_ram_delay8
rxc_sync.sv
rxc_reset_ctrl.sv
rxc_clock_gate.sv
rxc_fir.sv
rxc_demod.sv
rxc_ram_store.sv
rxc_bf_delays.sv
rxc_bf_partial.sv
rxc_bf_interp.sv
rxc_bf_weight.sv
rxc_beamformer.sv
rxc_ram_delay1.sv
rxc_ram_delay2.sv
rxc_ram_delay4.sv
rxc_ram_delay8.sv
rxc_cor_stage.sv
rxc_correlator.sv
ICGx1_ASAP7_75t_R.sv
fakeregfile_128x64.sv
fakeram_32x46.sv
fakeregfile_64x64.sv
fakeram_256x64.sv
fakeram7_128x64.sv
rxc_cor_protocol.sv
rxc_formal_feed.sv
