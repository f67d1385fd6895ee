// Vectoring CORDIC of twelve iterations on 24-bit values, three iterations a clock cycle.
module rxc_acc_cordic (
  input  logic        clk,
  input  logic [19:0] in_i,
  input  logic [19:0] in_q,
  output logic [23:0] magnitude  // x_12, four cycles after the input
);

  // START
  logic signed [23:0] x_stage [5];
  logic signed [23:0] y_stage [5];

  assign x_stage[0] = in_i[19] ? -24'(signed'(in_i)) : 24'(signed'(in_i));
  assign y_stage[0] = 24'(signed'(in_q));

  // STAGES
  for (genvar stage = 0; stage < 4; stage++) begin : g_stage
    logic signed [23:0] x_next;
    logic signed [23:0] y_next;

    always_comb begin
      logic signed [23:0] x;
      logic signed [23:0] y;

      x = x_stage[stage];
      y = y_stage[stage];
      for (int iteration = 3 * stage; iteration < 3 * stage + 3; iteration++) begin
        if (!y[23]) begin
          {x, y} = {x + (y >>> iteration), y - (x >>> iteration)};
        end else begin
          {x, y} = {x - (y >>> iteration), y + (x >>> iteration)};
        end
      end
      x_next = x;
      y_next = y;
    end

    always_ff @(posedge clk) begin
      x_stage[stage+1] <= x_next;
      y_stage[stage+1] <= y_next;
    end
  end

  assign magnitude = x_stage[4];

endmodule
