// Beamformer channel rotation and partial sums by delay fraction.
module rxc_bf_partial (
  input  logic             clk_f,
  input  logic [4*64-1:0]  read_data,
  input  logic             half,
  input  logic [4*2-1:0]   rotation,
  input  logic [4*2-1:0]   fraction,
  input  logic [3:0]       muted,
  input  logic             odd,
  output logic [4*19-1:0]  sum_i,
  output logic [4*19-1:0]  sum_q
);

  // READ DATA CAPTURE
  logic [4*64-1:0] word;

  always_ff @(posedge clk_f) begin
    word <= read_data;
  end

  // ROTATION BY (-j)^D
  // The field selects are decoded while the macro reads, so the captured word passes a single
  // AND-OR level before the negation. A muted channel selects no field and reads as zero, which
  // keeps the mute off the sum path.
  logic [3:0]  field [4];  // one-hot field of the word that becomes I
  logic [3:0]  negate_i;
  logic [3:0]  negate_q;
  logic [1:0]  bin [4];
  logic [16:0] rotated_i [4];
  logic [16:0] rotated_q [4];
  logic [3:0]  member [4];  // one-hot fraction of each channel

  for (genvar channel = 0; channel < 4; channel++) begin : g_rotate
    logic        swap;
    logic [15:0] pick_i;
    logic [15:0] pick_q;
    logic [16:0] wide_i;
    logic [16:0] wide_q;

    assign swap = rotation[2*channel];

    always_ff @(posedge clk_f) begin
      field[channel]    <= muted[channel] ? 4'b0000 : 4'b0001 << {half, swap};
      negate_i[channel] <= rotation[2*channel+1];
      negate_q[channel] <= rotation[2*channel+1] ^ rotation[2*channel];
      bin[channel]      <= fraction[2*channel +: 2];
    end

    always_comb begin
      pick_i = '0;
      pick_q = '0;
      for (int part = 0; part < 4; part++) begin
        pick_i = pick_i | (word[64*channel+16*part +: 16] & {16{field[channel][part]}});
        pick_q = pick_q | (word[64*channel+16*part +: 16] & {16{field[channel][part^1]}});
      end
    end

    assign wide_i = {pick_i[15], pick_i};
    assign wide_q = {pick_q[15], pick_q};

    always_ff @(posedge clk_f) begin
      rotated_i[channel] <= negate_i[channel] ? -wide_i : wide_i;
      rotated_q[channel] <= negate_q[channel] ? -wide_q : wide_q;
      member[channel]    <= 4'b0001 << bin[channel];
    end
  end

  // SUMS BY FRACTION
  // The even slot starts the sums and the odd slot of the same beam adds to them. The odd input
  // is the parity of the slot in the rotated registers.
  for (genvar part = 0; part < 4; part++) begin : g_bin
    logic [18:0] masked_i [4];
    logic [18:0] masked_q [4];
    logic [18:0] start_i;
    logic [18:0] start_q;

    for (genvar channel = 0; channel < 4; channel++) begin : g_mask
      assign masked_i[channel] = {{2{rotated_i[channel][16]}}, rotated_i[channel]} & {19{member[channel][part]}};
      assign masked_q[channel] = {{2{rotated_q[channel][16]}}, rotated_q[channel]} & {19{member[channel][part]}};
    end

    assign start_i = odd ? sum_i[19*part +: 19] : '0;
    assign start_q = odd ? sum_q[19*part +: 19] : '0;

    always_ff @(posedge clk_f) begin
      sum_i[19*part +: 19] <= start_i + masked_i[0] + masked_i[1] + masked_i[2] + masked_i[3];
      sum_q[19*part +: 19] <= start_q + masked_q[0] + masked_q[1] + masked_q[2] + masked_q[3];
    end
  end

endmodule
