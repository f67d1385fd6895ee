// Receive correlator slice: demodulator, beamformer, Golay correlator, decimator and accumulator.
module rxcorr #(
  parameter int BEAMS = 8
) (
  input  logic        clk_f,
  input  logic        clk_ring,
  input  logic        div_sync,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic [95:0] adc_data,
  input  logic        adc_valid,
  input  logic        fire_start,
  input  logic        fire_second,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_valid,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_valid,
  input  logic        ring_rst_n,

  output logic        env_valid,
  output logic        env_first,
  output logic [2:0]  env_beam,
  output logic [15:0] env_data
);

  // CLOCKS AND RESETS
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

  rxc_clocks u_clocks (
    .clk_f     (clk_f),
    .clk_ring  (clk_ring),
    .test_mode (test_mode),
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

  // REGISTER RING AND SETTINGS
  logic [64*9-1:0] stage_delay;
  logic [3:0]      stage_weights;
  logic [2:0]      stage_shift;
  logic [7:0]      stage_mute;
  logic            ring_clearing;
  logic            apply_req;
  logic            apply_ack;
  logic [64*9-1:0] act_delay;
  logic [3:0]      act_weights;
  logic [2:0]      act_shift;
  logic [7:0]      act_mute;
  logic            fire_accept;
  logic            fire_accept_second;
  logic            fire_error;
  logic            strobe_error;
  logic            orphan_second;
  logic            apply_on_second;

  rxc_ring #(.BEAMS(BEAMS)) u_ring (
    .clk_r           (clk_r),
    .ring_rst_n      (ring_rst_n),
    .ring_clearing   (ring_clearing),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .stage_delay     (stage_delay),
    .stage_weights   (stage_weights),
    .stage_shift     (stage_shift),
    .stage_mute      (stage_mute),
    .apply_req       (apply_req),
    .apply_ack       (apply_ack),
    .fire_error      (fire_error),
    .strobe_error    (strobe_error),
    .orphan_second   (orphan_second),
    .sync_slip       (sync_slip),
    .apply_on_second (apply_on_second),
    .core_in_reset   (core_in_reset)
  );

  rxc_settings #(.BEAMS(BEAMS)) u_settings (
    .clk_q              (clk_q),
    .rst_q              (rst_q),
    .ring_rst_n         (ring_rst_n),
    .ring_clearing      (ring_clearing),
    .apply_req          (apply_req),
    .apply_ack          (apply_ack),
    .stage_delay        (stage_delay),
    .stage_weights      (stage_weights),
    .stage_shift        (stage_shift),
    .stage_mute         (stage_mute),
    .fire_accept        (fire_accept),
    .fire_accept_second (fire_accept_second),
    .act_delay          (act_delay),
    .act_weights        (act_weights),
    .act_shift          (act_shift),
    .act_mute           (act_mute),
    .apply_on_second    (apply_on_second)
  );

  // DEMODULATOR
  logic           store_we;
  logic [4*64-1:0] store_data;
  logic           store_tag;
  logic           store_second;

  rxc_demod u_demod (
    .clk_q              (clk_q),
    .rst_q              (rst_q),
    .scan_en            (scan_en),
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
    .act_mute     (act_mute),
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

  // DECIMATOR
  logic        dec_valid;
  logic [2:0]  dec_beam;
  logic [8:0]  dec_depth;
  logic [23:0] dec_i;
  logic [23:0] dec_q;
  logic        dec_tag;
  logic        dec_second;

  rxc_decimator u_dec (
    .clk_f      (clk_f),
    .clk_h      (clk_h),
    .rst_f      (rst_f),
    .rst_h      (rst_h),
    .test_mode  (test_mode),
    .phase_f    (phase_f),
    .cor_valid  (cor_valid),
    .cor_slot   (cor_slot),
    .cor_data   (cor_data),
    .cor_tag    (cor_tag),
    .cor_second (cor_second),
    .dec_valid  (dec_valid),
    .dec_beam   (dec_beam),
    .dec_depth  (dec_depth),
    .dec_i      (dec_i),
    .dec_q      (dec_q),
    .dec_tag    (dec_tag),
    .dec_second (dec_second)
  );

  // ACCUMULATOR
  rxc_accumulator u_acc (
    .clk_q         (clk_q),
    .rst_q         (rst_q),
    .dec_valid     (dec_valid),
    .dec_beam      (dec_beam),
    .dec_depth     (dec_depth),
    .dec_i         (dec_i),
    .dec_q         (dec_q),
    .dec_tag       (dec_tag),
    .dec_second    (dec_second),
    .act_shift     (act_shift),
    .env_valid     (env_valid),
    .env_first     (env_first),
    .env_beam      (env_beam),
    .env_data      (env_data),
    .orphan_second (orphan_second)
  );

  // SCAN
  // Chains are stitched in the layout; the RTL drives the outputs low.
  assign scan_out = '0;

endmodule
