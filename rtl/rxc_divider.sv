// Divide-by-two and divide-by-four registers on clk_f.
module rxc_divider (
  input  logic clk_f,
  input  logic div_load,
  output logic clk_h,
  output logic clk_q
);

  // The registers run from power-up and have no reset, so the divided
  // clocks tick through the core reset. A load gives (0,0), which makes the
  // next clk_f edge a rising edge of both.
  //
  // Blocking assignments are deliberate. They move the divided clock edges
  // into the same simulation region as the clk_f edge, ahead of the clk_f
  // registers' updates, so a clk_h or clk_q register samples the value that
  // a clk_f register held before the common edge, as the hardware does.
  // clk_q is updated first because it reads the old clk_h.
  /* verilator lint_off BLKSEQ */
  always_ff @(posedge clk_f) begin
    if (div_load) begin
      clk_q = 1'b0;
      clk_h = 1'b0;
    end else begin
      if (!clk_h) begin
        clk_q = ~clk_q;
      end
      clk_h = ~clk_h;
    end
  end
  /* verilator lint_on BLKSEQ */

endmodule
