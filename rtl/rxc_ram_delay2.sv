// Delay memory of correlator stage 2, a two-port fakeregfile_64x64 with both ports on one clock.
module rxc_ram_delay2 #(
  parameter int BITS = 20  // bits used in each 32-bit half
) (
  input  logic              clk,
  input  logic              read,
  input  logic              write,
  input  logic [5:0]        address,
  input  logic [2*BITS-1:0] write_data,
  output logic [2*BITS-1:0] read_data
);

  localparam int HALF = 32;

  // verilator lint_off UNUSEDSIGNAL
  logic [2*HALF-1:0] macro_read;
  // verilator lint_on UNUSEDSIGNAL

  fakeregfile_64x64 u_macro (
    .rclk      (clk),
    .wclk      (clk),
    .rdata_out (macro_read),
    .wen_in    (write),
    .ren_in    (read),
    .raddr_in  (address),
    .waddr_in  (address),
    .wdata_in  ({{(HALF-BITS){1'b0}}, write_data[2*BITS-1:BITS], {(HALF-BITS){1'b0}}, write_data[BITS-1:0]}),
    .wmask_in  ({2*HALF{1'b1}})
  );

  assign read_data = {macro_read[HALF+BITS-1:HALF], macro_read[BITS-1:0]};

endmodule
