`timescale 1ns/1ps
module scan_tb;

  localparam real PERIOD_TEST = 10.0;
  localparam int  CHAINS = 8;
  localparam int  EXTRA_BITS = 96;

  // TEST CLOCK
  logic clk_f;

  initial begin
    clk_f = 0;
    forever begin
      #(PERIOD_TEST / 2.0) clk_f = 1;
      #(PERIOD_TEST / 2.0) clk_f = 0;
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
    .clk_ring       (1'b0),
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

  // CHAINS FROM THE NETLIST
  int length [CHAINS];
  bit invert [CHAINS];
  int longest;

  // SHIFT
  // Each chain gets its own pseudo-random stream on scan_in, set after the
  // falling edge. The bit set before edge k must show on scan_out, inverted
  // where the chain inverts, after edge k + length - 1.
  bit [31:0] state [CHAINS];
  bit        sent [CHAINS][$];
  int        errors [CHAINS];
  int        checked [CHAINS];
  int        cycle;
  logic      expected;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]))
        $fatal(1, "SCAN CHECK FAIL: no length for chain %0d", chain);
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain]))
        $fatal(1, "SCAN CHECK FAIL: no inversion for chain %0d", chain);
      state[chain] = 32'h9e37_79b9 * (chain + 1);
      errors[chain] = 0;
      checked[chain] = 0;
    end
    longest = 0;
    foreach (length[chain])
      if (length[chain] > longest)
        longest = length[chain];

    test_mode = 1;
    scan_en = 1;
    rst_n = 0;
    ring_rst_n = 0;
    div_sync = 0;
    adc_data = 0;
    adc_valid = 0;
    fire_start = 0;
    fire_second = 0;
    ring_in_data = 0;
    ring_in_valid = 0;
    scan_in = 0;

    for (cycle = 0; cycle < longest + EXTRA_BITS; cycle++) begin
      @(negedge clk_f);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= length[chain]) begin
          expected = sent[chain][cycle - length[chain]] ^ invert[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3)
              $display("chain %0d bit %0d: scan_out %b, expected %b", chain, cycle - length[chain],
                       scan_out[chain], expected);
          end
        end
        state[chain] ^= state[chain] << 13;
        state[chain] ^= state[chain] >> 17;
        state[chain] ^= state[chain] << 5;
        sent[chain].push_back(state[chain][0]);
        scan_in[chain] = state[chain][0];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: length %0d, inverted %0d, %0d bits checked, %0d wrong", chain, length[chain],
               invert[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] < EXTRA_BITS)
        $error("SCAN CHECK FAIL: chain %0d does not shift through %0d flops", chain, length[chain]);
    end
    $display("SCAN CHECK DONE");
    $finish;
  end

endmodule
