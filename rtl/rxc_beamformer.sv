// Beamformer: sample store, delayed reads, interpolation and the beam sums.
module rxc_beamformer #(
  parameter int BEAMS = 8
) (
  input  logic            clk_f,
  input  logic            clk_q,
  input  logic            rst_f,
  input  logic            rst_q,
  input  logic [1:0]      phase_f,
  input  logic            store_we,
  input  logic [4*64-1:0] store_data,
  input  logic            store_tag,
  input  logic            store_second,
  input  logic [64*9-1:0] act_delay,
  input  logic [7:0]      act_mute,
  output logic            bf_valid,
  output logic [3:0]      bf_slot,
  output logic [18:0]     bf_data,
  output logic            bf_tag,
  output logic            bf_second
);

  localparam int SLOTS = 2 * BEAMS;
  localparam int STAGES = 10;  // select to output register, per slot
  localparam int SUM_STAGE = 5;  // partial sums of the slot are in their register

  // WRITE SIDE (CLK_Q)
  logic [6:0] write_address;
  logic [6:0] written_address;
  logic       written_tag;
  logic       written_second;

  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      write_address   <= '0;
      written_address <= '0;
      written_tag     <= 1'b0;
      written_second  <= 1'b0;
    end else if (store_we) begin
      write_address   <= write_address + 7'd1;
      written_address <= write_address;
      written_tag     <= store_tag;
      written_second  <= store_second;
    end
  end

  // FRAME START
  // The write edge is the clk_q edge that ends a phase 3 cycle with store_we high.
  logic       frame_start;
  logic [6:0] frame_address;
  logic       frame_tag;
  logic       frame_second;

  always_ff @(posedge clk_f) begin
    if (rst_f) begin
      frame_start   <= 1'b0;
      frame_address <= '0;
      frame_tag     <= 1'b0;
      frame_second  <= 1'b0;
    end else begin
      frame_start <= store_we && phase_f == 2'd3;
      if (frame_start) begin
        frame_address <= written_address;
        frame_tag     <= written_tag;
        frame_second  <= written_second;
      end
    end
  end

  // SLOT COUNTER
  // A new frame start restarts the count, so a short frame never stalls it.
  logic       select_valid;
  logic [3:0] select_slot;

  always_ff @(posedge clk_f) begin
    if (rst_f) begin
      select_valid <= 1'b0;
      select_slot  <= '0;
    end else if (frame_start) begin
      select_valid <= 1'b1;
      select_slot  <= '0;
    end else if (select_valid) begin
      select_valid <= select_slot != 4'(SLOTS - 1);
      select_slot  <= select_slot + 4'd1;
    end
  end

  // SLOT PIPELINE
  logic       stage_valid  [1:STAGES];
  logic [3:0] stage_slot   [1:STAGES];
  logic       stage_tag    [1:STAGES];
  logic       stage_second [1:STAGES];

  always_ff @(posedge clk_f) begin
    if (rst_f) begin
      for (int stage = 1; stage <= STAGES; stage++) begin
        stage_valid[stage] <= 1'b0;
      end
    end else begin
      stage_valid[1] <= select_valid;
      for (int stage = 2; stage <= STAGES; stage++) begin
        stage_valid[stage] <= stage_valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk_f) begin
    stage_slot[1]   <= select_slot;
    stage_tag[1]    <= frame_tag;
    stage_second[1] <= frame_second;
    for (int stage = 2; stage <= STAGES; stage++) begin
      stage_slot[stage]   <= stage_slot[stage-1];
      stage_tag[stage]    <= stage_tag[stage-1];
      stage_second[stage] <= stage_second[stage-1];
    end
  end

  // DELAYS AND READ ADDRESSES
  logic [4*7-1:0] read_address;
  logic [4*2-1:0] rotation;
  logic [4*2-1:0] fraction;
  logic [3:0]     muted;

  rxc_bf_delays #(.BEAMS(BEAMS)) u_delays (
    .clk_f         (clk_f),
    .rst_f         (rst_f),
    .load          (frame_start && written_tag),
    .act_delay     (act_delay),
    .act_mute      (act_mute),
    .select_slot   (select_slot),
    .frame_address (frame_address),
    .read_address  (read_address),
    .rotation      (rotation),
    .fraction      (fraction),
    .muted         (muted)
  );

  // SAMPLE STORE
  logic [4*64-1:0] read_data;

  for (genvar macro = 0; macro < 4; macro++) begin : g_store
    rxc_ram_store u_store (
      .clk_write     (clk_q),
      .write_enable  (store_we),
      .write_address (write_address),
      .write_data    (store_data[64*macro +: 64]),
      .clk_read      (clk_f),
      .read_enable   (stage_valid[1]),
      .read_address  (read_address[7*macro +: 7]),
      .read_data     (read_data[64*macro +: 64])
    );
  end

  // Rotation and fraction wait for the macro read, and the partial sums take them a cycle ahead of the data.
  logic [4*2-1:0] rotation_wait;
  logic [4*2-1:0] fraction_wait;
  logic [3:0]     muted_wait;

  always_ff @(posedge clk_f) begin
    rotation_wait <= rotation;
    fraction_wait <= fraction;
    muted_wait    <= muted;
  end

  // PARTIAL SUMS
  logic [4*19-1:0] sum_i;
  logic [4*19-1:0] sum_q;

  rxc_bf_partial u_partial (
    .clk_f     (clk_f),
    .read_data (read_data),
    .half      (stage_slot[2][0]),
    .rotation  (rotation_wait),
    .fraction  (fraction_wait),
    .muted     (muted_wait),
    .odd       (stage_slot[4][0]),
    .sum_i     (sum_i),
    .sum_q     (sum_q)
  );

  // INTERPOLATION
  logic [18:0] term_i_0;
  logic [21:0] term_i_946;
  logic [21:0] term_i_392;
  logic [20:0] term_i_1448;
  logic [18:0] term_q_0;
  logic [21:0] term_q_946;
  logic [21:0] term_q_392;
  logic [20:0] term_q_1448;

  rxc_bf_interp #(.BEAMS(BEAMS)) u_interp (
    .clk_f      (clk_f),
    .beam_valid (stage_valid[SUM_STAGE] && stage_slot[SUM_STAGE][0]),
    .beam       (stage_slot[SUM_STAGE][3:1]),
    .next_beam  (stage_slot[SUM_STAGE-1][3:1]),
    .sum_i      (sum_i),
    .sum_q      (sum_q),
    .term_i_0   (term_i_0),
    .term_i_946 (term_i_946),
    .term_i_392 (term_i_392),
    .term_i_1448 (term_i_1448),
    .term_q_0   (term_q_0),
    .term_q_946 (term_q_946),
    .term_q_392 (term_q_392),
    .term_q_1448 (term_q_1448)
  );

  // ROTATION SUMS
  logic [18:0] beam_i;
  logic [18:0] beam_q;

  rxc_bf_weight u_weight_i (
    .clk_f    (clk_f),
    .term_0   (term_i_0),
    .term_946 (term_i_946),
    .term_392 (term_i_392),
    .term_1448 (term_i_1448),
    .result   (beam_i)
  );

  rxc_bf_weight u_weight_q (
    .clk_f    (clk_f),
    .term_0   (term_q_0),
    .term_946 (term_q_946),
    .term_392 (term_q_392),
    .term_1448 (term_q_1448),
    .result   (beam_q)
  );

  // OUTPUT
  // I leaves with the even slot and Q one cycle later, so slot parity follows phase_f[0].
  logic [18:0] beam_q_hold;

  always_ff @(posedge clk_f) begin
    beam_q_hold <= beam_q;
  end

  always_ff @(posedge clk_f) begin
    if (rst_f) begin
      bf_valid  <= 1'b0;
      bf_slot   <= '0;
      bf_tag    <= 1'b0;
      bf_second <= 1'b0;
    end else begin
      bf_valid <= stage_valid[STAGES];
      bf_slot  <= stage_slot[STAGES];
      bf_tag   <= stage_valid[STAGES] && stage_tag[STAGES];
      if (stage_valid[STAGES] && stage_tag[STAGES]) begin
        bf_second <= stage_second[STAGES];
      end
    end
  end

  always_ff @(posedge clk_f) begin
    if (stage_valid[STAGES]) begin
      bf_data <= stage_slot[STAGES][0] ? beam_q_hold : beam_i;
    end
  end

endmodule
