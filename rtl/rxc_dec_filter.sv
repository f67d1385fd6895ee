// Half-band filter of one decimator component, with the sample history of all eight beams.
module rxc_dec_filter (
  input  logic        clk,
  input  logic        shift,
  input  logic [22:0] sample,
  output logic [23:0] result
);

  // HISTORY
  // Every frame shifts in exactly eight entries, one a beam slot whether or not the beam is
  // in use, so a beam's sample from j frames before sits at entry 8j-1.
  logic [22:0] history [48];

  always_ff @(posedge clk) begin
    if (shift) begin
      history[0] <= sample;
      for (int entry = 1; entry < 48; entry++) begin
        history[entry] <= history[entry-1];
      end
    end
  end

  // PAIR SUMS
  logic [23:0] sum_outer;  // z[n] + z[n-6]
  logic [23:0] sum_inner;  // z[n-2] + z[n-4]
  logic [22:0] center;     // z[n-3]

  always_ff @(posedge clk) begin
    sum_outer <= {sample[22], sample} + {history[47][22], history[47]};
    sum_inner <= {history[15][22], history[15]} + {history[31][22], history[31]};
    center    <= history[23];
  end

  // WEIGHTED SUM
  logic signed [28:0] total;

  assign total  = 29'(signed'(sum_inner)) * 29'sd9
                + 29'(signed'(center)) * 29'sd16
                - 29'(signed'(sum_outer));
  assign result = 24'(total >>> 5);

endmodule
