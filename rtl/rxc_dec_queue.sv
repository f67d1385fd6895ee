// Eight-entry queue that spreads the decimator's results over the accumulator's clock cycles.
module rxc_dec_queue #(
  parameter int BITS = 62
) (
  input  logic            clk,
  input  logic            rst,
  input  logic            test_mode, // assertions only
  input  logic            clear,     // drop the entries, taking push_data
  input  logic            push,
  input  logic [BITS-1:0] push_data,
  input  logic            pop,
  output logic            ready,     // not empty
  output logic [BITS-1:0] head
);

  logic [BITS-1:0] entries [8];
  logic [2:0]      write_pointer;
  logic [2:0]      read_pointer;
  logic [3:0]      count;
  logic            take;

  assign ready = count != 4'd0;
  assign take  = pop && ready;
  assign head  = entries[read_pointer];

  always_ff @(posedge clk) begin
    if (push) begin
      entries[write_pointer] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else if (clear) begin
      write_pointer <= write_pointer + 1'b1;
      read_pointer  <= write_pointer;
      count         <= 4'd1;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (take) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + {3'b000, push} - {3'b000, take};
    end
  end

  // CHECKS
  // The queue keeps up only at the functional clock ratios. In test mode every
  // clock is clk_f and the envelope is not defined, so the check is off there.
  always_ff @(posedge clk) begin
    if (!rst && !test_mode && !clear && push && !take) begin
      assert (count != 4'd8) else $error("decimator queue overflow");
    end
  end

endmodule
