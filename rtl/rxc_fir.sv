// Thirteen-tap symmetric low-pass filter of one mixed real stream.
module rxc_fir (
  input  logic               clk,
  input  logic signed [12:0] sample,
  output logic signed [15:0] result
);

  // DELAY LINE
  // clk is gated, so the line shifts once per accepted sample.
  logic signed [12:0] taps [13];

  always_ff @(posedge clk) begin
    taps[0] <= sample;
    for (int i = 1; i < 13; i++) begin
      taps[i] <= taps[i-1];
    end
  end

  // SYMMETRIC PAIRS
  logic signed [19:0] pair [6];
  logic signed [19:0] centre;

  for (genvar i = 0; i < 6; i++) begin : g_pair
    assign pair[i] = {{7{taps[i][12]}}, taps[i]} + {{7{taps[12-i][12]}}, taps[12-i]};
  end

  assign centre = {{7{taps[6][12]}}, taps[6]};

  // WEIGHTED SUM
  // h = 1, 1, -3, -7, 6, 38, 56 from the outer pair inwards, as shifts.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [19:0] total;  // bits 3:0 fall away in the floor
  /* verilator lint_on UNUSEDSIGNAL */

  assign total = pair[0]
               + pair[1]
               - (pair[2] <<< 1) - pair[2]
               - (pair[3] <<< 3) + pair[3]
               + (pair[4] <<< 2) + (pair[4] <<< 1)
               + (pair[5] <<< 5) + (pair[5] <<< 2) + (pair[5] <<< 1)
               + (centre <<< 6) - (centre <<< 3);

  // Dropping four bits of a two's complement sum is the floor of sum/16.
  assign result = total[19:4];

endmodule
