// Behavioural model of the two-port fakeregfile_64x64 macro, written from its Liberty pins.
module fakeregfile_64x64 (
  input  logic          rclk,
  input  logic          wclk,
  output logic [64-1:0] rdata_out,
  input  logic          wen_in,
  input  logic          ren_in,
  input  logic [6-1:0] raddr_in,
  input  logic [6-1:0] waddr_in,
  input  logic [64-1:0] wdata_in,
  input  logic [64-1:0] wmask_in
);

  logic [64-1:0] memory [0:64-1];

  // WRITE PORT
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // READ PORT
  // Read data is unknown after a cycle without a read.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end else begin
      rdata_out <= 'x;
    end
  end

endmodule
