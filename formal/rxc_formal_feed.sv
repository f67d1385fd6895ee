// The slice's clocks, resets, demodulator, beamformer and correlator, checked against the stream rules the decimator assumes.
module rxc_formal_feed #(
  parameter int BEAMS = 8,
  parameter bit REACH = 1'b0  // look for a sequence change right after a frame instead
) (
  (* gclk *) input logic clock,  // two steps a clk_f cycle
  input  logic            rst_n,
  input  logic            div_sync,
  input  logic [95:0]     adc_data,
  input  logic            adc_valid,
  input  logic            fire_start,
  input  logic            fire_second,
  input  logic [64*9-1:0] act_delay,
  input  logic [3:0]      act_weights
);

  // CLOCKS AND RESETS
  logic       clk_f = 1'b0;
  logic       clk_h;
  logic       clk_q;
  logic       clk_r;
  logic [1:0] phase_f;
  logic       div_load;
  logic       rst_f;
  logic       rst_h;
  logic       rst_q;
  logic       core_in_reset;
  logic       sync_slip;

  always_ff @(posedge clock) begin
    clk_f <= !clk_f;
  end

  rxc_clocks u_clocks (
    .clk_f     (clk_f),
    .clk_ring  (1'b0),
    .test_mode (1'b0),
    .div_load  (div_load),
    .clk_h     (clk_h),
    .clk_q     (clk_q),
    .clk_r     (clk_r),
    .phase_f   (phase_f)
  );

  rxc_reset_ctrl u_reset (
    .clk_f         (clk_f),
    .clk_h         (clk_h),
    .clk_q         (clk_q),
    .rst_n         (rst_n),
    .div_sync      (div_sync),
    .phase_f       (phase_f),
    .div_load      (div_load),
    .rst_f         (rst_f),
    .rst_h         (rst_h),
    .rst_q         (rst_q),
    .core_in_reset (core_in_reset),
    .sync_slip     (sync_slip)
  );

  // DEMODULATOR
  logic            store_we;
  logic [4*64-1:0] store_data;
  logic            store_tag;
  logic            store_second;
  logic            fire_accept;
  logic            fire_accept_second;
  logic            fire_error;
  logic            strobe_error;

  rxc_demod u_demod (
    .clk_q              (clk_q),
    .rst_q              (rst_q),
    .scan_en            (1'b0),
    .adc_data           (adc_data),
    .adc_valid          (adc_valid),
    .fire_start         (fire_start),
    .fire_second        (fire_second),
    .store_we           (store_we),
    .store_data         (store_data),
    .store_tag          (store_tag),
    .store_second       (store_second),
    .fire_accept        (fire_accept),
    .fire_accept_second (fire_accept_second),
    .fire_error         (fire_error),
    .strobe_error       (strobe_error)
  );

  // BEAMFORMER
  logic        bf_valid;
  logic [3:0]  bf_slot;
  logic [18:0] bf_data;
  logic        bf_tag;
  logic        bf_second;

  rxc_beamformer #(.BEAMS(BEAMS)) u_bf (
    .clk_f        (clk_f),
    .clk_q        (clk_q),
    .rst_f        (rst_f),
    .rst_q        (rst_q),
    .phase_f      (phase_f),
    .store_we     (store_we),
    .store_data   (store_data),
    .store_tag    (store_tag),
    .store_second (store_second),
    .act_delay    (act_delay),
    .bf_valid     (bf_valid),
    .bf_slot      (bf_slot),
    .bf_data      (bf_data),
    .bf_tag       (bf_tag),
    .bf_second    (bf_second)
  );

  // CORRELATOR
  logic        cor_valid;
  logic [3:0]  cor_slot;
  logic [22:0] cor_data;
  logic        cor_tag;
  logic        cor_second;

  rxc_correlator u_cor (
    .clk_f       (clk_f),
    .rst_f       (rst_f),
    .bf_valid    (bf_valid),
    .bf_slot     (bf_slot),
    .bf_data     (bf_data),
    .bf_tag      (bf_tag),
    .bf_second   (bf_second),
    .act_weights (act_weights),
    .cor_valid   (cor_valid),
    .cor_slot    (cor_slot),
    .cor_data    (cor_data),
    .cor_tag     (cor_tag),
    .cor_second  (cor_second)
  );

  // STREAM RULES
  logic checking;

  rxc_cor_protocol #(.ASSUME(REACH), .BEAMS(BEAMS)) u_protocol (
    .clk_f      (clk_f),
    .released   (u_reset.reset_released),
    .rst_f      (rst_f),
    .phase_f    (phase_f),
    .cor_valid  (cor_valid),
    .cor_slot   (cor_slot),
    .cor_tag    (cor_tag),
    .cor_second (cor_second),
    .checking   (checking)
  );

  // REACHED
  // The case that mutant 95 changes: the last slot of a frame directly followed by slot 0 of
  // a tag frame with the other sequence bit. Its counterexample is the witness.
  if (REACH) begin : g_reach
    always_ff @(posedge clk_f) begin
      assert (!(checking && u_protocol.last_valid && u_protocol.last_slot == 4'(2 * BEAMS - 1)
                && cor_valid && cor_slot == 4'd0 && cor_tag && cor_second != u_protocol.last_second));
    end
  end

endmodule
