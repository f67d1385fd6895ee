// Clock divider, phase counter and test bypass muxes of the slice.
module rxc_clocks (
  input  logic       clk_f,
  input  logic       clk_ring,
  input  logic       test_mode,
  input  logic       div_load,
  output logic       clk_h,
  output logic       clk_q,
  output logic       clk_r,
  output logic [1:0] phase_f
);

  // DIVIDER
  logic clk_h_div;
  logic clk_q_div;

  rxc_divider u_divider (
    .clk_f    (clk_f),
    .div_load (div_load),
    .clk_h    (clk_h_div),
    .clk_q    (clk_q_div)
  );

  // PHASE COUNTER
  // Loads 3 with the divider so that phase 0 starts on the next clk_q edge.
  always_ff @(posedge clk_f) begin
    if (div_load) begin
      phase_f <= 2'd3;
    end else begin
      phase_f <= phase_f + 2'd1;
    end
  end

  // TEST BYPASS
  // In test mode every branch takes clk_f through a buffer chain that stands
  // in for the divider register, so shift mode keeps the functional balance.
  logic clk_f_delay_h;
  logic clk_f_delay_q;
  logic clk_f_delay_r;

  rxc_clock_delay u_delay_h (
    .clk_in  (clk_f),
    .clk_out (clk_f_delay_h)
  );

  rxc_clock_delay u_delay_q (
    .clk_in  (clk_f),
    .clk_out (clk_f_delay_q)
  );

  rxc_clock_delay u_delay_r (
    .clk_in  (clk_f),
    .clk_out (clk_f_delay_r)
  );

  rxc_clock_mux u_mux_h (
    .clk_function (clk_h_div),
    .clk_test     (clk_f_delay_h),
    .select       (test_mode),
    .clk_out      (clk_h)
  );

  rxc_clock_mux u_mux_q (
    .clk_function (clk_q_div),
    .clk_test     (clk_f_delay_q),
    .select       (test_mode),
    .clk_out      (clk_q)
  );

  rxc_clock_mux u_mux_r (
    .clk_function (clk_ring),
    .clk_test     (clk_f_delay_r),
    .select       (test_mode),
    .clk_out      (clk_r)
  );

  // ASSERTIONS
  // Every clk_q rising edge must also be a clk_h rising edge (R1): clk_q may
  // only leave 0 while clk_h is low, and then clk_h must rise with it.
  a_quarter_holds_on_half_high : assert property (
    @(posedge clk_f) (!clk_q_div && clk_h_div) |=> !clk_q_div
  );

  a_quarter_rises_with_half : assert property (
    @(posedge clk_f) !clk_q_div |=> (!clk_q_div || clk_h_div)
  );

endmodule
