// Two-input clock select for a static select, built from kit cells.
module rxc_clock_mux (
  input  logic clk_function,  // selected when select is low
  input  logic clk_test,      // selected when select is high
  input  logic select,
  output logic clk_out
);

  logic select_n;

  INVx2_ASAP7_75t_R u_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk_function),
    .A2 (select_n),
    .B1 (clk_test),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
