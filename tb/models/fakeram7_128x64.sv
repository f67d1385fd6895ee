// Behavioural model of the single-port fakeram7_128x64 macro, written from its Liberty pins.
module fakeram7_128x64 (
  output logic [64-1:0] rd_out,
  input  logic [7-1:0] addr_in,
  input  logic          we_in,
  input  logic [64-1:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [64-1:0] memory [0:128-1];

  // Read data is the old word, and unknown after a cycle without an access.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
