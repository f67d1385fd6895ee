// Input registers, sample and firing checks, fs/4 mixer and baseband filters.
module rxc_demod (
  input  logic             clk_q,
  input  logic             rst_q,
  input  logic             scan_en,
  input  logic [95:0]      adc_data,
  input  logic             adc_valid,
  input  logic             fire_start,
  input  logic             fire_second,
  output logic             store_we,
  output logic [4*64-1:0]  store_data,
  output logic             store_tag,
  output logic             store_second,
  output logic             fire_accept,
  output logic             fire_accept_second,
  output logic             fire_error,
  output logic             strobe_error
);

  // INPUT REGISTERS
  logic [95:0] adc_data_reg;
  logic        adc_valid_reg;
  logic        fire_start_reg;
  logic        fire_second_reg;

  always_ff @(posedge clk_q) begin
    adc_data_reg    <= adc_data;
    adc_valid_reg   <= adc_valid;
    fire_start_reg  <= fire_start;
    fire_second_reg <= fire_second;
  end

  // SAMPLE AND FIRING CHECKS
  // The input registers lag the port by one cycle, so a strobe taken in the
  // last cycle of the reset is still dropped by port_in_reset.
  logic       port_in_reset;
  logic       live;
  logic [1:0] strobe_wait;    // cycles until the next strobe is allowed
  logic [6:0] fire_distance;  // accepted samples since sample zero, held at 64
  logic       sample_accept;
  logic       start_accept;

  always_ff @(posedge clk_q) begin
    port_in_reset <= rst_q;
  end

  assign live          = !rst_q && !port_in_reset;
  assign sample_accept = live && adc_valid_reg && strobe_wait == 2'd0;
  assign start_accept  = sample_accept && fire_start_reg && fire_distance[6];

  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      strobe_wait   <= 2'd0;
      fire_distance <= 7'd64;
      strobe_error  <= 1'b0;
      fire_error    <= 1'b0;
    end else begin
      if (sample_accept) begin
        strobe_wait <= 2'd3;
      end else if (strobe_wait != 2'd0) begin
        strobe_wait <= strobe_wait - 2'd1;
      end

      if (start_accept) begin
        fire_distance <= 7'd1;
      end else if (sample_accept && !fire_distance[6]) begin
        fire_distance <= fire_distance + 7'd1;
      end

      if (live && adc_valid_reg && !sample_accept) begin
        strobe_error <= 1'b1;
      end
      if (live && fire_start_reg && !start_accept) begin
        fire_error <= 1'b1;
      end
    end
  end

  // MIXER
  // The index restarts at 0 on sample zero of every accepted firing.
  logic [1:0] mix_index;
  logic [1:0] mix_now;

  assign mix_now = start_accept ? 2'd0 : mix_index;

  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      mix_index <= 2'd0;
    end else if (sample_accept) begin
      mix_index <= mix_now + 2'd1;
    end
  end

  // FILTERS
  logic signed [15:0] result_i [8];
  logic signed [15:0] result_q [8];

  for (genvar c = 0; c < 8; c++) begin : g_channel
    logic signed [12:0] sample;
    logic signed [12:0] negated;
    logic signed [12:0] mixed_i;
    logic signed [12:0] mixed_q;
    logic               sample_clk;

    assign sample  = {adc_data_reg[12*c+11], adc_data_reg[12*c +: 12]};
    assign negated = -sample;

    always_comb begin
      case (mix_now)
        2'd0:    begin mixed_i = sample;  mixed_q = '0;      end
        2'd1:    begin mixed_i = '0;      mixed_q = negated; end
        2'd2:    begin mixed_i = negated; mixed_q = '0;      end
        default: begin mixed_i = '0;      mixed_q = sample;  end
      endcase
    end

    rxc_clock_gate u_gate (
      .clk         (clk_q),
      .enable      (sample_accept),
      .test_enable (scan_en),
      .gated_clk   (sample_clk)
    );

    rxc_fir u_fir_i (
      .clk    (sample_clk),
      .sample (mixed_i),
      .result (result_i[c])
    );

    rxc_fir u_fir_q (
      .clk    (sample_clk),
      .sample (mixed_q),
      .result (result_q[c])
    );
  end

  // STORE OUTPUT
  // The filters settle in the cycle after the shift, and their results are
  // registered at its end together with store_we.
  logic sample_taken;
  logic store_clk;

  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      sample_taken       <= 1'b0;
      fire_accept        <= 1'b0;
      fire_accept_second <= 1'b0;
      store_we           <= 1'b0;
      store_tag          <= 1'b0;
      store_second       <= 1'b0;
    end else begin
      sample_taken       <= sample_accept;
      fire_accept        <= start_accept;
      fire_accept_second <= start_accept && fire_second_reg;
      store_we           <= sample_taken;
      store_tag          <= fire_accept;
      if (fire_accept) begin
        store_second <= fire_accept_second;
      end
    end
  end

  rxc_clock_gate u_gate_store (
    .clk         (clk_q),
    .enable      (sample_taken),
    .test_enable (scan_en),
    .gated_clk   (store_clk)
  );

  // Channel c sits in bits 32c+31:32c, I below Q.
  always_ff @(posedge store_clk) begin
    for (int c = 0; c < 8; c++) begin
      store_data[32*c +: 16]    <= result_i[c];
      store_data[32*c+16 +: 16] <= result_q[c];
    end
  end

endmodule
