// Core reset sequencing, divider phasing on div_sync and the sync_slip flag.
module rxc_reset_ctrl (
  input  logic       clk_f,
  input  logic       clk_h,
  input  logic       clk_q,
  input  logic       rst_n,
  input  logic       div_sync,
  input  logic [1:0] phase_f,
  output logic       div_load,
  output logic       rst_f,
  output logic       rst_h,
  output logic       rst_q,
  output logic       core_in_reset,
  output logic       sync_slip
);

  // INPUTS
  logic reset_released;  // synchronized rst_n
  logic div_sync_reg;

  rxc_sync u_rst_sync (
    .clk      (clk_f),
    .data_in  (rst_n),
    .data_out (reset_released)
  );

  always_ff @(posedge clk_f) begin
    div_sync_reg <= div_sync;
  end

  // RELEASE SEQUENCE
  // core_reset falls 29 cycles after the last divider load, one clk_f cycle
  // before the eighth clk_q rising edge, where the domain registers take it.
  localparam int RELEASE_COUNT = 27;

  logic       core_reset;
  logic       loaded;
  logic [4:0] release_count;

  assign div_load = div_sync_reg && core_reset && reset_released;

  always_ff @(posedge clk_f) begin
    if (!reset_released) begin
      core_reset    <= 1'b1;
      loaded        <= 1'b0;
      release_count <= '0;
    end else if (div_load) begin
      loaded        <= 1'b1;
      release_count <= '0;
    end else if (core_reset && loaded) begin
      release_count <= release_count + 5'd1;
      if (release_count == 5'(RELEASE_COUNT)) begin
        core_reset <= 1'b0;
      end
    end
  end

  // DOMAIN RESETS
  always_ff @(posedge clk_f) begin
    rst_f <= core_reset;
  end

  always_ff @(posedge clk_h) begin
    rst_h <= core_reset;
  end

  always_ff @(posedge clk_q) begin
    rst_q <= core_reset;
  end

  assign core_in_reset = rst_f;

  // SYNC SLIP
  // A load in phase 2 would have left the divider where it already is.
  always_ff @(posedge clk_f) begin
    if (core_reset) begin
      sync_slip <= 1'b0;
    end else if (div_sync_reg && phase_f != 2'd2) begin
      sync_slip <= 1'b1;
    end
  end

endmodule
