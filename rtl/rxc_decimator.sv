// Decimator: pairs the correlator's I and Q, filters each beam by a half-band filter and keeps every second sample.
module rxc_decimator (
  input  logic        clk_f,
  input  logic        clk_h,
  input  logic        rst_f,
  input  logic        rst_h,
  input  logic        test_mode,  // assertions only
  input  logic [1:0]  phase_f,
  input  logic        cor_valid,
  input  logic [3:0]  cor_slot,
  input  logic [22:0] cor_data,
  input  logic        cor_tag,
  input  logic        cor_second,
  output logic        dec_valid,
  output logic [2:0]  dec_beam,
  output logic [8:0]  dec_depth,
  output logic [23:0] dec_i,
  output logic [23:0] dec_q,
  output logic        dec_tag,
  output logic        dec_second
);

  // PAIR REGISTER (CLK_F TO CLK_H)
  // The pair loads at the end of the quadrature slot, an odd phase, which is a clk_h edge,
  // and holds through the next clk_f cycle. The path to clk_h is a two-cycle path.
  logic [22:0] staged_i;
  logic        pair_load;
  logic        pair_valid;
  logic [22:0] pair_i;
  logic [22:0] pair_q;
  logic [2:0]  pair_beam;
  logic        pair_tag;
  logic        pair_second;

  assign pair_load = cor_valid && cor_slot[0];

  always_ff @(posedge clk_f) begin
    staged_i <= cor_data;
  end

  always_ff @(posedge clk_f) begin
    if (rst_f) begin
      pair_valid <= 1'b0;
    end else if (phase_f[0]) begin
      pair_valid <= pair_load;
    end
  end

  always_ff @(posedge clk_f) begin
    if (pair_load) begin
      pair_i      <= staged_i;
      pair_q      <= cor_data;
      pair_beam   <= cor_slot[3:1];
      pair_tag    <= cor_tag;
      pair_second <= cor_second;
    end
  end

  // Checks of the crossing: a load only at the end of an odd phase, and never on two
  // consecutive clk_f edges, so that clk_h sees every pair for one whole period.
  // The checks start once the reset has been seen, since the state before it is
  // arbitrary. A 16-bit key, not a flag, keeps a random start from enabling them.
  // They rest on the clock ratios, so they are off in test mode.
  localparam logic [15:0] CHECK_KEY = 16'h5a3c;

  logic        pair_loaded;
  logic [15:0] checking_f;

  always_ff @(posedge clk_f) begin
    pair_loaded <= pair_load;
  end

  always_ff @(posedge clk_f) begin
    if (rst_f) begin
      checking_f <= CHECK_KEY;
    end
  end

  always_ff @(posedge clk_f) begin
    if (checking_f == CHECK_KEY && !rst_f && !test_mode && pair_load) begin
      assert (phase_f[0]) else $error("pair register loaded at an even phase");
      assert (!pair_loaded) else $error("pair register loaded on consecutive clk_f edges");
    end
  end

  // FRAME POSITION
  // A frame takes eight clk_h cycles, one a beam, whether or not all beams are in use.
  logic       history_shift;
  logic [2:0] position;

  assign history_shift = pair_valid || position != 3'd0;

  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      position <= '0;
    end else if (pair_valid) begin
      position <= pair_beam + 1'b1;
    end else if (position != 3'd0) begin
      position <= position + 1'b1;
    end
  end

  // FIRING WINDOW
  // Sample n counts frames from the tag frame, and even n up to 1022 are kept as depth n/2.
  logic       frame_start;
  logic       active;
  logic [9:0] count;
  logic       active_next;
  logic [9:0] count_next;
  logic       frame_active;
  logic [9:0] frame_count;
  logic       keep;

  assign frame_start  = pair_valid && pair_beam == 3'd0;
  assign active_next  = pair_tag || (active && count != 10'd1022);
  assign count_next   = pair_tag ? 10'd0 : count + 1'b1;
  assign frame_active = frame_start ? active_next : active;
  assign frame_count  = frame_start ? count_next : count;
  assign keep         = pair_valid && frame_active && !frame_count[0];

  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      active <= 1'b0;
      count  <= '0;
    end else if (frame_start) begin
      active <= active_next;
      count  <= count_next;
    end
  end

  // FILTERS
  logic [23:0] result_i;
  logic [23:0] result_q;

  rxc_dec_filter u_filter_i (
    .clk    (clk_h),
    .shift  (history_shift),
    .sample (pair_i),
    .result (result_i)
  );

  rxc_dec_filter u_filter_q (
    .clk    (clk_h),
    .shift  (history_shift),
    .sample (pair_q),
    .result (result_q)
  );

  // Side information, aligned with the filters' pair sums
  logic       sum_valid;
  logic [2:0] sum_beam;
  logic [8:0] sum_depth;
  logic       sum_tag;
  logic       sum_second;

  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= keep;
    end
  end

  always_ff @(posedge clk_h) begin
    sum_beam   <= pair_beam;
    sum_depth  <= frame_count[9:1];
    sum_tag    <= pair_tag;
    sum_second <= pair_second;
  end

  // QUEUE
  // A kept frame gives eight results in eight clk_h cycles and the accumulator takes one a
  // clk_q cycle, so beams 4 to 7 wait here for the next frame's clk_q cycles. A tag frame
  // that follows a kept frame directly (a firing cut short at an odd sample) needs those
  // cycles itself, so the held beams of the earlier firing are dropped.
  logic        phase_h;  // 1 in the clk_h cycle that ends on a clk_q edge
  logic        queue_ready;
  logic [61:0] queue_head;

  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      phase_h <= 1'b0;
    end else begin
      phase_h <= !phase_h;
    end
  end

  rxc_dec_queue #(.BITS(62)) u_queue (
    .clk       (clk_h),
    .rst       (rst_h),
    .test_mode (test_mode),
    .clear     (sum_valid && sum_tag && sum_beam == 3'd0),
    .push      (sum_valid),
    .push_data ({sum_tag, sum_second, sum_depth, sum_beam, result_i, result_q}),
    .pop       (phase_h),
    .ready     (queue_ready),
    .head      (queue_head)
  );

  // OUTPUT REGISTER (CLK_H TO CLK_Q)
  // Loads only on clk_h edges that are clk_q edges and holds two clk_h cycles, so the path
  // to clk_q is a two-cycle path.
  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      dec_valid <= 1'b0;
    end else if (phase_h) begin
      dec_valid <= queue_ready;
    end
  end

  always_ff @(posedge clk_h) begin
    if (phase_h && queue_ready) begin
      {dec_tag, dec_second, dec_depth, dec_beam, dec_i, dec_q} <= queue_head;
    end
  end

  // Checks of the crossing. phase_f is a clk_f register, and a clk_h process can see it
  // before or after the shared edge depending on the simulator's event order; phase_f[1]
  // equals phase_f[0] at a clk_q edge in both cases (3 before it, 0 after). In test mode
  // every clock is clk_f, so the checks are off there.
  logic        output_loaded;
  logic [15:0] checking_h;

  always_ff @(posedge clk_h) begin
    output_loaded <= phase_h;
  end

  always_ff @(posedge clk_h) begin
    if (rst_h) begin
      checking_h <= CHECK_KEY;
    end
  end

  always_ff @(posedge clk_h) begin
    if (checking_h == CHECK_KEY && !rst_h && !test_mode) begin
      assert (phase_h == (phase_f[1] == phase_f[0])) else $error("output register loaded off a clk_q edge");
      assert (!(phase_h && output_loaded)) else $error("output register loaded on consecutive clk_h edges");
    end
  end

endmodule
