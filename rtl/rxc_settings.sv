// Active settings of the core, loaded from the staging set at an accepted fire_start.
module rxc_settings #(
  parameter int BEAMS = 8
) (
  input  logic            clk_q,
  input  logic            rst_q,
  input  logic            ring_rst_n,
  input  logic            ring_clearing,     // the ring side clears its request toggle
  input  logic            apply_req,
  output logic            apply_ack,
  input  logic [64*9-1:0] stage_delay,
  input  logic [3:0]      stage_weights,
  input  logic [2:0]      stage_shift,
  input  logic [7:0]      stage_mute,
  input  logic            fire_accept,
  input  logic            fire_accept_second,
  output logic [64*9-1:0] act_delay,
  output logic [3:0]      act_weights,
  output logic [2:0]      act_shift,
  output logic [7:0]      act_mute,
  output logic            apply_on_second
);

  // SYNCHRONIZERS
  logic request_sync;
  logic ring_pin_released;
  logic ring_clearing_seen;
  logic follow_ring;

  rxc_sync u_request_sync (
    .clk      (clk_q),
    .data_in  (apply_req),
    .data_out (request_sync)
  );

  rxc_sync u_ring_rst_sync (
    .clk      (clk_q),
    .data_in  (ring_rst_n),
    .data_out (ring_pin_released)
  );

  rxc_sync u_ring_clear_sync (
    .clk      (clk_q),
    .data_in  (ring_clearing),
    .data_out (ring_clearing_seen)
  );

  // The ring side clears its request toggle one clk_ring edge after it shows
  // ring_clearing, and an apply taken after its release flips the toggle at
  // least a clk_ring cycle after the pin shows released here. Following the
  // request in between therefore takes every change that a ring reset makes
  // and none that an apply makes.
  assign follow_ring = ring_clearing_seen && !ring_pin_released;

  // ACKNOWLEDGE
  // The staging set is held steady by the ring side while a request is
  // pending, so it is sampled here without synchronizers.
  logic toggles_differ;
  logic load;

  assign toggles_differ = request_sync != apply_ack;
  assign load           = fire_accept && toggles_differ && !follow_ring;

  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      apply_ack       <= request_sync;
      apply_on_second <= 1'b0;
    end else if (follow_ring) begin
      apply_ack <= request_sync;
    end else if (load) begin
      apply_ack <= ~apply_ack;
      if (fire_accept_second) begin
        apply_on_second <= 1'b1;
      end
    end
  end

  // ACTIVE SET
  // An integer delay part of 127 is clamped to 126 here, keeping the
  // fraction, so later units see values up to 507 only.
  for (genvar e = 0; e < 64; e++) begin : g_entry
    if (e < 8 * BEAMS) begin : g_stored
      logic [8:0] staged;
      logic [8:0] value;

      assign staged = stage_delay[9*e +: 9];

      always_ff @(posedge clk_q) begin
        if (rst_q) begin
          value <= '0;
        end else if (load) begin
          value <= {staged[8:3], staged[2] && !(&staged[8:3]), staged[1:0]};
        end
      end

      assign act_delay[9*e +: 9] = value;
    end else begin : g_absent
      logic unused_entry;

      assign unused_entry = ^stage_delay[9*e +: 9];
      assign act_delay[9*e +: 9] = '0;
    end
  end

  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      act_weights <= 4'd0;
      act_shift   <= 3'd3;
      act_mute    <= 8'd0;
    end else if (load) begin
      act_weights <= stage_weights;
      act_shift   <= stage_shift;
      act_mute    <= stage_mute;
    end
  end

endmodule
