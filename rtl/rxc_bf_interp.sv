// Beamformer interpolation with the previous frame and pre-adds for the fixed rotations.
module rxc_bf_interp #(
  parameter int BEAMS = 8
) (
  input  logic            clk_f,
  input  logic            beam_valid,
  input  logic [2:0]      beam,
  input  logic [2:0]      next_beam,  // one cycle ahead of beam
  input  logic [4*19-1:0] sum_i,
  input  logic [4*19-1:0] sum_q,
  output logic [18:0]     term_i_0,
  output logic [21:0]     term_i_946,
  output logic [21:0]     term_i_392,
  output logic [20:0]     term_i_1448,
  output logic [18:0]     term_q_0,
  output logic [21:0]     term_q_946,
  output logic [21:0]     term_q_392,
  output logic [20:0]     term_q_1448
);

  // PREVIOUS FRAME
  // Fraction 0 has no weight on the previous frame, so only fractions 1 to 3 are kept.
  logic [3*19-1:0] history_i [BEAMS];
  logic [3*19-1:0] history_q [BEAMS];
  logic [3*19-1:0] previous_i;
  logic [3*19-1:0] previous_q;

  always_ff @(posedge clk_f) begin
    if (beam_valid) begin
      history_i[beam] <= sum_i[19 +: 3*19];
      history_q[beam] <= sum_q[19 +: 3*19];
    end
  end

  // The entry is read a cycle early, which is before this frame's write to it.
  always_ff @(posedge clk_f) begin
    previous_i <= history_i[next_beam];
    previous_q <= history_q[next_beam];
  end

  // INTERPOLATION
  // Fraction 0 goes on as P rather than A = 4P, and fraction 2 as A/2 = P + P', to keep
  // constant bits out of the registers. The weights make up for it (4096 and 1448).
  logic signed [20:0] now_i [1:3];
  logic signed [20:0] now_q [1:3];
  logic signed [20:0] before_i [1:3];
  logic signed [20:0] before_q [1:3];
  logic signed [18:0] p0_i;
  logic signed [18:0] p0_q;
  logic signed [20:0] a1_i;
  logic signed [20:0] a1_q;
  logic signed [19:0] a2_half_i;
  logic signed [19:0] a2_half_q;
  logic signed [20:0] a3_i;
  logic signed [20:0] a3_q;

  for (genvar part = 1; part < 4; part++) begin : g_part
    assign now_i[part]    = 21'(signed'(sum_i[19*part +: 19]));
    assign now_q[part]    = 21'(signed'(sum_q[19*part +: 19]));
    assign before_i[part] = 21'(signed'(previous_i[19*(part-1) +: 19]));
    assign before_q[part] = 21'(signed'(previous_q[19*(part-1) +: 19]));
  end

  always_ff @(posedge clk_f) begin
    p0_i      <= sum_i[18:0];
    p0_q      <= sum_q[18:0];
    a1_i      <= (now_i[1] <<< 1) + now_i[1] + before_i[1];
    a1_q      <= (now_q[1] <<< 1) + now_q[1] + before_q[1];
    a2_half_i <= 20'(now_i[2] + before_i[2]);
    a2_half_q <= 20'(now_q[2] + before_q[2]);
    a3_i      <= now_i[3] + (before_i[3] <<< 1) + before_i[3];
    a3_q      <= now_q[3] + (before_q[3] <<< 1) + before_q[3];
  end

  // PRE-ADDS
  // Both outputs share the constants: I takes (A.I, A.Q) and Q takes (A.Q, -A.I).
  always_ff @(posedge clk_f) begin
    term_i_0    <= p0_i;
    term_i_946  <= 22'(a1_i) + 22'(a3_q);
    term_i_392  <= 22'(a1_q) + 22'(a3_i);
    term_i_1448 <= 21'(a2_half_i) + 21'(a2_half_q);
    term_q_0    <= p0_q;
    term_q_946  <= 22'(a1_q) - 22'(a3_i);
    term_q_392  <= 22'(a3_q) - 22'(a1_i);
    term_q_1448 <= 21'(a2_half_q) - 21'(a2_half_i);
  end

endmodule
