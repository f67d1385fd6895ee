// Buffer chain that matches a clock branch to the divider's clock-to-output.
module rxc_clock_delay #(
  parameter int STAGES = 4
) (
  input  logic clk_in,
  output logic clk_out
);

  logic [STAGES:0] chain;

  assign chain[0] = clk_in;

  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    BUFx2_ASAP7_75t_R u_buf (
      .A (chain[i]),
      .Y (chain[i+1])
    );
  end

  assign clk_out = chain[STAGES];

endmodule
