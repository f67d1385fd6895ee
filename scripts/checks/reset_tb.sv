`timescale 1ns/1ps
module reset_tb;

  localparam real PERIOD_F = 0.78125;
  localparam real PERIOD_RING = 10.0;
  localparam real PERIOD_TEST = 10.0;
  localparam int  WATCH_CYCLES = 400;

  // CLOCKS
  // clk_f runs at the functional period until the shift part, then at the
  // test period. The ring clock starts off the clk_f grid.
  real  period_f;
  logic clk_f;
  logic clk_ring;

  initial begin
    period_f = PERIOD_F;
    clk_f = 0;
    forever begin
      #(period_f / 2.0) clk_f = 1;
      #(period_f / 2.0) clk_f = 0;
    end
  end

  initial begin
    clk_ring = 0;
    #3.217;
    forever begin
      #(PERIOD_RING / 2.0) clk_ring = 1;
      #(PERIOD_RING / 2.0) clk_ring = 0;
    end
  end

  // DEVICE UNDER TEST
  logic        div_sync;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [95:0] adc_data;
  logic        adc_valid;
  logic        fire_start;
  logic        fire_second;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        ring_rst_n;
  logic        env_valid;
  logic        env_first;
  logic [2:0]  env_beam;
  logic [15:0] env_data;

  rxcorr dut (
    .clk_f          (clk_f),
    .clk_ring       (clk_ring),
    .div_sync       (div_sync),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .adc_data       (adc_data),
    .adc_valid      (adc_valid),
    .fire_start     (fire_start),
    .fire_second    (fire_second),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_rst_n     (ring_rst_n),
    .env_valid      (env_valid),
    .env_first      (env_first),
    .env_beam       (env_beam),
    .env_data       (env_data)
  );

  // MONITORS
  int  unknowns;
  int  unknown_count [string];
  bit  watch_core;
  bit  watch_ring;
  bit  watch_scan;
  int  longest_chain;

  byte status_address [3] = '{8'hc0, 8'hc1, 8'hc2};

  function automatic void report(string name, logic [15:0] value);
    unknowns++;
    if (!unknown_count.exists(name)) begin
      unknown_count[name] = 0;
      $display("%0.3f ns UNKNOWN %s = %b", $realtime, name, value);
    end
    unknown_count[name]++;
  endfunction

  always @(negedge clk_f) begin
    if (watch_core) begin
      if ($isunknown(env_valid))
        report("env_valid", 16'(env_valid));
      if ($isunknown(env_first))
        report("env_first", 16'(env_first));
      if ($isunknown(env_beam))
        report("env_beam", 16'(env_beam));
    end
    if (watch_scan && $isunknown(scan_out))
      report("scan_out", 16'(scan_out));
  end

  always @(negedge clk_ring) begin
    if (watch_ring) begin
      if ($isunknown(ring_out_valid))
        report("ring_out_valid", 16'(ring_out_valid));
      else if (ring_out_valid && $isunknown(ring_out_data))
        report("ring_out_data", 16'(ring_out_data));
    end
  end

  // RESET SEQUENCE
  initial begin
    unknowns = 0;
    watch_core = 0;
    watch_ring = 0;
    watch_scan = 0;
    // The shift part needs the longest chain; a netlist without scan says so with +no_scan.
    if (!$value$plusargs("longest_chain=%d", longest_chain)) begin
      if (!$test$plusargs("no_scan"))
        $fatal(1, "RESET CHECK FAIL: no +longest_chain given for the shift part");
      longest_chain = 0;
    end
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    adc_data = 0;
    adc_valid = 0;
    fire_start = 0;
    fire_second = 0;
    ring_in_data = 0;
    ring_in_valid = 0;
    div_sync = 0;
    rst_n = 0;
    ring_rst_n = 0;

    repeat (8) @(negedge clk_f);
    rst_n = 1;
    repeat (5) @(negedge clk_f);
    div_sync = 1;
    @(negedge clk_f);
    div_sync = 0;
    repeat (30) @(negedge clk_f);
    @(negedge clk_f);
    watch_core = 1;

    @(negedge clk_ring);
    ring_rst_n = 1;
    repeat (3) @(negedge clk_ring);
    watch_ring = 1;

    // Reads of the status registers, so that ring_out_data is also seen valid.
    foreach (status_address[i]) begin
      @(posedge clk_ring);
      #1;
      ring_in_valid = 1;
      ring_in_data = 8'h20;
      @(posedge clk_ring);
      #1;
      ring_in_data = status_address[i];
      @(posedge clk_ring);
      #1;
      ring_in_data = 8'h00;
      @(posedge clk_ring);
      #1;
      ring_in_valid = 0;
    end

    repeat (WATCH_CYCLES) @(negedge clk_f);
    watch_core = 0;
    watch_ring = 0;
    $display("functional part: %0d unknown values", unknowns);

    // SHIFT
    // scan_out is judged once the longest chain has been flushed with zeros.
    if (longest_chain > 0) begin
      @(negedge clk_f);
      period_f = PERIOD_TEST;
      test_mode = 1;
      scan_en = 1;
      repeat (longest_chain + 4) @(negedge clk_f);
      watch_scan = 1;
      repeat (16) @(negedge clk_f);
      watch_scan = 0;
    end

    foreach (unknown_count[name])
      $display("%s unknown in %0d samples", name, unknown_count[name]);
    if (unknowns != 0)
      $error("RESET CHECK FAIL: %0d unknown control outputs after the reset sequence", unknowns);
    else
      $display("RESET CHECK PASS");
    $finish;
  end

endmodule
