--top rxc_formal_mutant
--blackboxed-module rxc_dec_filter
rxc_sync.sv
rxc_reset_ctrl.sv
rxc_dec_filter.sv
rxc_dec_queue.sv
rxc_decimator.sv
rxc_decimator_mutant.sv
rxc_cor_protocol.sv
rxc_formal_mutant.sv
