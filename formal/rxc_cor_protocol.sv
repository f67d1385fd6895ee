// Rules of the correlator's output stream, asserted where it is produced and assumed where the decimator takes it.
module rxc_cor_protocol #(
  parameter bit ASSUME = 1'b0,
  parameter int BEAMS  = 8
) (
  input  logic       clk_f,
  input  logic       released,  // rst_n after its synchronizer
  input  logic       rst_f,
  input  logic [1:0] phase_f,
  input  logic       cor_valid,
  input  logic [3:0] cor_slot,
  input  logic       cor_tag,
  input  logic       cor_second,
  output logic       checking
);

  localparam logic [3:0] LAST_SLOT = 4'(2 * BEAMS - 1);

  // STARTUP
  // The rules apply once a core reset has been seen through, from the cycle after the first
  // clk_f edge that takes rst_f after the synchronized rst_n was low. Both flags stand for
  // history outside the design, so they have initial values.
  logic reset_seen = 1'b0;
  logic started = 1'b0;

  assign checking = started;

  always_ff @(posedge clk_f) begin
    if (!released) begin
      reset_seen <= 1'b1;
    end
    if (reset_seen && rst_f) begin
      started <= 1'b1;
    end
  end

  // PREVIOUS CYCLE
  logic       last_reset;
  logic       last_valid;
  logic [3:0] last_slot;
  logic       last_tag;
  logic       last_second;

  always_ff @(posedge clk_f) begin
    last_reset  <= rst_f;
    last_valid  <= cor_valid;
    last_slot   <= cor_slot;
    last_tag    <= cor_tag;
    last_second <= cor_second;
  end

  // RULES
  logic parity_kept;
  logic slot_in_range;
  logic cut_by_reset;
  logic frame_continues;
  logic frame_starts;
  logic second_steady;

  // Slot parity follows phase_f[0], so a Q slot ends on a clk_h edge. A divider load in the
  // first cycle of a core reset can shift the phase under the last slot in flight, which the
  // reset then drops.
  assign parity_kept = !cor_valid || rst_f || cor_slot[0] == phase_f[0];

  assign slot_in_range = !cor_valid || cor_slot <= LAST_SLOT;

  // A core reset empties the pipeline on the next edge.
  assign cut_by_reset = !last_reset || !cor_valid;

  // A frame runs through all its slots in consecutive cycles with one tag and one
  // sequence bit, unless a reset cuts it.
  assign frame_continues = !last_valid || last_slot == LAST_SLOT || last_reset
                           || (cor_valid && cor_slot == last_slot + 4'd1
                               && cor_tag == last_tag && cor_second == last_second);

  assign frame_starts = !cor_valid || cor_slot == 4'd0 || (last_valid && cor_slot == last_slot + 4'd1);

  // After a valid slot, the sequence bit changes only with slot 0 of a tag frame or at a reset.
  assign second_steady = cor_second == last_second || !last_valid || last_reset
                         || (cor_valid && cor_slot == 4'd0 && cor_tag);

  if (ASSUME) begin : g_assume
    always_ff @(posedge clk_f) begin
      if (checking) begin
        assume (parity_kept);
        assume (slot_in_range);
        assume (cut_by_reset);
        assume (frame_continues);
        assume (frame_starts);
        assume (second_steady);
      end
    end
  end else begin : g_assert
    always_ff @(posedge clk_f) begin
      if (checking) begin
        assert (parity_kept);
        assert (slot_in_range);
        assert (cut_by_reset);
        assert (frame_continues);
        assert (frame_starts);
        assert (second_steady);
      end
    end
  end

endmodule
