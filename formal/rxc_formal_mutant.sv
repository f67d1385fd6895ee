// The decimator and a mutated copy on one correlator stream, with the slice's own clocks and resets.
module rxc_formal_mutant #(
  parameter int CHECK = 0  // 0 comparison, 1 queue facts, 2 outputs alone, 3 reach the mutant's difference
) (
  (* gclk *) input logic clock,  // two steps a clk_f cycle
  input  logic        rst_n,
  input  logic        div_sync,
  input  logic        cor_valid,
  input  logic [3:0]  cor_slot,
  input  logic [22:0] cor_data,
  input  logic        cor_tag,
  input  logic        cor_second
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

  // CORRELATOR STREAM
  logic checking;

  rxc_cor_protocol #(.ASSUME(1'b1)) u_protocol (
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

  // DECIMATORS
  logic        design_valid;
  logic [2:0]  design_beam;
  logic [8:0]  design_depth;
  logic [23:0] design_i;
  logic [23:0] design_q;
  logic        design_tag;
  logic        design_second;
  logic        mutant_valid;
  logic [2:0]  mutant_beam;
  logic [8:0]  mutant_depth;
  logic [23:0] mutant_i;
  logic [23:0] mutant_q;
  logic        mutant_tag;
  logic        mutant_second;

  rxc_decimator u_design (
    .clk_f      (clk_f),
    .clk_h      (clk_h),
    .rst_f      (rst_f),
    .rst_h      (rst_h),
    .test_mode  (1'b0),
    .phase_f    (phase_f),
    .cor_valid  (cor_valid),
    .cor_slot   (cor_slot),
    .cor_data   (cor_data),
    .cor_tag    (cor_tag),
    .cor_second (cor_second),
    .dec_valid  (design_valid),
    .dec_beam   (design_beam),
    .dec_depth  (design_depth),
    .dec_i      (design_i),
    .dec_q      (design_q),
    .dec_tag    (design_tag),
    .dec_second (design_second)
  );

  rxc_decimator_mutant u_mutant (
    .clk_f      (clk_f),
    .clk_h      (clk_h),
    .rst_f      (rst_f),
    .rst_h      (rst_h),
    .test_mode  (1'b0),
    .phase_f    (phase_f),
    .cor_valid  (cor_valid),
    .cor_slot   (cor_slot),
    .cor_data   (cor_data),
    .cor_tag    (cor_tag),
    .cor_second (cor_second),
    .dec_valid  (mutant_valid),
    .dec_beam   (mutant_beam),
    .dec_depth  (mutant_depth),
    .dec_i      (mutant_i),
    .dec_q      (mutant_q),
    .dec_tag    (mutant_tag),
    .dec_second (mutant_second)
  );

  // COMPARISON
  // The copies start from unrelated states. They are compared from the first clk_h edge that
  // takes rst_h while rst_f has been high for two cycles, which resets the control of both.
  // The output register's fields are not reset, and the accumulator reads them only with
  // dec_valid, so they are compared in the cycles with dec_valid. dec_i and dec_q are left to
  // the cone check, which shows that no bit of them depends on pair_second.
  logic reset_taken = 1'b0;
  logic valid_same;
  logic fields_same;

  always_ff @(posedge clk_h) begin
    if (checking && rst_h && rst_f && u_protocol.last_reset) begin
      reset_taken <= 1'b1;
    end
  end

  assign valid_same  = !reset_taken || mutant_valid == design_valid;
  assign fields_same = !reset_taken || !design_valid
                       || {mutant_second, mutant_tag, mutant_beam, mutant_depth}
                          == {design_second, design_tag, design_beam, design_depth};

  // LEMMAS
  // Invariants that make the comparison inductive. They are proved with it.
  logic div_loaded = 1'b0;

  always_ff @(posedge clk_f) begin
    if (div_load) begin
      div_loaded <= 1'b1;
    end
  end

  // Clocks and resets
  logic clocks_aligned;
  logic flags_ordered;
  logic release_ordered;

  assign clocks_aligned  = !div_loaded || (clk_h == !phase_f[0] && clk_q == !phase_f[1]);
  assign flags_ordered   = (!checking || u_protocol.reset_seen) && (!reset_taken || checking);
  assign release_ordered = !u_protocol.reset_seen
                           || ((u_reset.core_reset || u_reset.loaded) && (!u_reset.loaded || div_loaded));

  // Control of the copies
  logic control_same;
  logic pair_same;
  logic sum_same;

  assign control_same = !reset_taken
                        || ({u_design.pair_valid, u_design.position, u_design.active, u_design.count,
                             u_design.sum_valid, u_design.phase_h, u_design.u_queue.write_pointer,
                             u_design.u_queue.read_pointer, u_design.u_queue.count}
                            == {u_mutant.pair_valid, u_mutant.position, u_mutant.active, u_mutant.count,
                                u_mutant.sum_valid, u_mutant.phase_h, u_mutant.u_queue.write_pointer,
                                u_mutant.u_queue.read_pointer, u_mutant.u_queue.count});
  assign pair_same    = !reset_taken || !u_design.pair_valid
                        || {u_design.pair_beam, u_design.pair_tag} == {u_mutant.pair_beam, u_mutant.pair_tag};
  assign sum_same     = !reset_taken || !u_design.sum_valid
                        || {u_design.sum_beam, u_design.sum_tag, u_design.sum_depth}
                           == {u_mutant.sum_beam, u_mutant.sum_tag, u_mutant.sum_depth};

  // Sequence bits. The sum register of a kept beam holds another bit only for beam 7 directly
  // before a tag frame or a core reset, and the queue entry it is pushed to is dropped by the
  // clear or the reset on the next clk_h edge, with at least two entries ahead of it.
  logic       clear_next;
  logic [2:0] last_written;
  logic [7:0] entries_same;
  logic       seconds_same;

  assign clear_next   = u_design.sum_valid && u_design.sum_tag && u_design.sum_beam == 3'd0;
  assign last_written = u_design.u_queue.write_pointer - 3'd1;

  assign seconds_same = !reset_taken || !u_design.sum_valid || u_design.sum_second == u_mutant.sum_second
                        || (u_design.sum_beam == 3'd7 && u_design.u_queue.count >= 4'd3
                            && ((u_design.pair_valid && u_design.pair_tag && u_design.pair_beam == 3'd0)
                                || u_reset.core_reset));

  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic live;
    logic fields_equal;
    logic second_equal;

    assign live         = {1'b0, 3'(entry) - u_design.u_queue.read_pointer} < u_design.u_queue.count;
    assign fields_equal = {u_design.u_queue.entries[entry][61], u_design.u_queue.entries[entry][59:48]}
                          == {u_mutant.u_queue.entries[entry][61], u_mutant.u_queue.entries[entry][59:48]};
    assign second_equal = u_design.u_queue.entries[entry][60] == u_mutant.u_queue.entries[entry][60]
                          || (3'(entry) == last_written && u_design.u_queue.count >= 4'd3
                              && (clear_next || rst_h));

    assign entries_same[entry] = !reset_taken || !live || (fields_equal && second_equal);
  end

  // QUEUE FACTS
  // Facts of the design copy alone, proved by the queue check and assumed by the comparison.
  logic pointers_kept;
  logic frame_queued;
  logic queue_facts;

  assign pointers_kept = !reset_taken
                         || (u_design.u_queue.write_pointer
                             == u_design.u_queue.read_pointer + u_design.u_queue.count[2:0]
                             && u_design.u_queue.count <= 4'd5);

  // A kept frame pushes its beams on consecutive clk_h edges and the queue pops on every
  // second one, so half of the beams before the one in the sum register are still queued.
  assign frame_queued = !reset_taken || !u_design.sum_valid
                        || u_design.u_queue.count >= {2'b00, u_design.sum_beam[2:1]};

  assign queue_facts = pointers_kept && frame_queued;

  // CHECKS
  logic lemmas_hold;
  logic mutant_differs;

  assign lemmas_hold = clocks_aligned && flags_ordered && release_ordered && control_same
                       && pair_same && sum_same && seconds_same && &entries_same;

  assign mutant_differs = reset_taken && !u_reset.core_reset && u_design.sum_valid
                          && u_design.sum_second != u_mutant.sum_second;

  always_ff @(posedge clk_f) begin
    case (CHECK)
      0: begin
        assume (queue_facts);
        assert (valid_same && fields_same && lemmas_hold);
      end
      1: assert (queue_facts);
      2: begin
        assert (valid_same);
        assert (fields_same);
      end
      default: begin
        assume (queue_facts);
        assert (!mutant_differs);
      end
    endcase
  end

endmodule
