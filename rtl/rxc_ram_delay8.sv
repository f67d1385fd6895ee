// Delay memory of correlator stage 4, a fakeram_256x64 macro holding two samples a word.
module rxc_ram_delay8 #(
  parameter int BITS = 22  // bits used in each 32-bit half
) (
  input  logic              clk,
  input  logic              enable,
  input  logic              write,
  input  logic [7:0]        address,
  input  logic [2*BITS-1:0] write_data,
  output logic [2*BITS-1:0] read_data
);

  localparam int HALF = 32;

  // verilator lint_off UNUSEDSIGNAL
  logic [2*HALF-1:0] macro_read;
  // verilator lint_on UNUSEDSIGNAL

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   ({{(HALF-BITS){1'b0}}, write_data[2*BITS-1:BITS], {(HALF-BITS){1'b0}}, write_data[BITS-1:0]}),
    .rd_out  (macro_read)
  );

  assign read_data = {macro_read[HALF+BITS-1:HALF], macro_read[BITS-1:0]};

endmodule
