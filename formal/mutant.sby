[tasks]
queue
compare
outputs
reach

[options]
queue: mode prove
compare: mode prove
compare: depth 16
outputs: mode prove
reach: mode prove
multiclock on
timeout 900

[engines]
queue: abc pdr
compare: smtbmc yices
outputs: abc pdr
reach: abc pdr

[script]
read_slang -F clocks.f
compare: read_slang -G CHECK=0 -F mutant.f
queue: read_slang -G CHECK=1 -F mutant.f
outputs: read_slang -G CHECK=2 -F mutant.f
reach: read_slang -G CHECK=3 -F mutant.f
chformal -remove a:src=*rxc_dec* t:$check %i
cutpoint -blackbox
prep -top rxc_formal_mutant
formalff -clk2ff w:clock %co:+[CLK] t:$dff %i

[files]
clocks.f
mutant.f
rxc_cor_protocol.sv
rxc_formal_mutant.sv
../rtl/rxc_sync.sv
../rtl/rxc_clock_mux.sv
../rtl/rxc_clock_delay.sv
../rtl/rxc_divider.sv
../rtl/rxc_clocks.sv
../rtl/rxc_reset_ctrl.sv
../rtl/rxc_dec_filter.sv
../rtl/rxc_dec_queue.sv
../rtl/rxc_decimator.sv
../mutant/rxc_decimator_mutant.sv
../models/AO22x2_ASAP7_75t_R.sv
../models/BUFx2_ASAP7_75t_R.sv
../models/INVx2_ASAP7_75t_R.sv
