// One add and subtract stage of the Golay correlator, with its branch delay held in a macro.
module rxc_cor_stage #(
  parameter int DELAY  = 4,  // frames, 4, 8, 16 or 32
  parameter int WIDTH  = 19, // input bits
  parameter bit SELECT = 0   // give the branch of the firing's sequence on out_a
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             weight_source,
  input  logic             in_valid,
  input  logic [3:0]       in_slot,
  input  logic             in_tag,
  input  logic             in_second,
  input  logic [WIDTH-1:0] in_a,
  input  logic [WIDTH-1:0] in_b,
  output logic             out_valid,
  output logic [3:0]       out_slot,
  output logic             out_tag,
  output logic             out_second,
  output logic [WIDTH:0]   out_a,
  output logic [WIDTH:0]   out_b
);

  localparam int FRAME_BITS = $clog2(DELAY);
  localparam int ADDRESS_BITS = FRAME_BITS + 3;

  // FRAME COUNTER
  // Frames can have gaps, so the counter steps on slot 0 of each frame rather than on time.
  logic [FRAME_BITS-1:0] frame;
  logic [FRAME_BITS-1:0] frame_now;

  assign frame_now = (in_valid && in_slot == 4'd0) ? frame + 1'b1 : frame;

  always_ff @(posedge clk) begin
    if (rst) begin
      frame <= '0;
    end else begin
      frame <= frame_now;
    end
  end

  // MACRO INPUTS
  // In the in-phase slot the word is read, and in the quadrature slot the new pair is written
  // to the same address a cycle later, so the read returns the pair of DELAY frames before.
  logic                    ram_first;    // enable, or read enable of the two-port macro
  logic                    ram_write;
  logic [ADDRESS_BITS-1:0] ram_address;
  logic [WIDTH-1:0]        ram_data_high;
  logic [WIDTH-1:0]        ram_data_low;
  logic [2*WIDTH-1:0]      ram_read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      ram_first <= 1'b0;
      ram_write <= 1'b0;
    end else begin
      ram_first <= in_valid && (DELAY != 8 || !in_slot[0]);
      ram_write <= in_valid && in_slot[0];
    end
  end

  always_ff @(posedge clk) begin
    ram_address   <= {frame_now, in_slot[3:1]};
    ram_data_high <= in_a;
    ram_data_low  <= ram_data_high;
  end

  generate
    if (DELAY == 4) begin : g_delay1
      rxc_ram_delay1 #(.BITS(WIDTH)) u_ram (
        .clk        (clk),
        .enable     (ram_first),
        .write      (ram_write),
        .address    (ram_address),
        .write_data ({ram_data_high, ram_data_low}),
        .read_data  (ram_read_data)
      );
    end else if (DELAY == 8) begin : g_delay2
      rxc_ram_delay2 #(.BITS(WIDTH)) u_ram (
        .clk        (clk),
        .read       (ram_first),
        .write      (ram_write),
        .address    (ram_address),
        .write_data ({ram_data_high, ram_data_low}),
        .read_data  (ram_read_data)
      );
    end else if (DELAY == 16) begin : g_delay4
      rxc_ram_delay4 #(.BITS(WIDTH)) u_ram (
        .clk        (clk),
        .enable     (ram_first),
        .write      (ram_write),
        .address    (ram_address),
        .write_data ({ram_data_high, ram_data_low}),
        .read_data  (ram_read_data)
      );
    end else begin : g_delay8
      rxc_ram_delay8 #(.BITS(WIDTH)) u_ram (
        .clk        (clk),
        .enable     (ram_first),
        .write      (ram_write),
        .address    (ram_address),
        .write_data ({ram_data_high, ram_data_low}),
        .read_data  (ram_read_data)
      );
    end
  endgenerate

  // PIPELINE TO THE ADDER
  logic             valid_1;
  logic             valid_2;
  logic             valid_3;
  logic [3:0]       slot_1;
  logic [3:0]       slot_2;
  logic [3:0]       slot_3;
  logic             tag_1;
  logic             tag_2;
  logic             tag_3;
  logic             second_1;
  logic             second_2;
  logic             second_3;
  logic [WIDTH-1:0] b_1;
  logic [WIDTH-1:0] b_2;
  logic [WIDTH-1:0] b_3;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_1 <= in_valid;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    slot_1   <= in_slot;
    slot_2   <= slot_1;
    slot_3   <= slot_2;
    tag_1    <= in_tag;
    tag_2    <= tag_1;
    tag_3    <= tag_2;
    second_1 <= in_second;
    second_2 <= second_1;
    second_3 <= second_2;
    b_1      <= in_b;
    b_2      <= b_1;
    b_3      <= b_2;
  end

  // READ DATA
  logic [2*WIDTH-1:0] read_word;
  logic [WIDTH-1:0]   past_q;
  logic [WIDTH-1:0]   past;

  always_ff @(posedge clk) begin
    read_word <= ram_read_data;
    past_q    <= read_word[2*WIDTH-1:WIDTH];
  end

  assign past = slot_3[0] ? past_q : read_word[WIDTH-1:0];

  // WEIGHT
  // Loaded as the tag frame's first slot reaches the adder, so that every slot of the tag
  // frame, and none before it, uses the new weight.
  logic weight;
  logic weight_next;

  assign weight_next = rst ? 1'b0 : (valid_2 && tag_2) ? weight_source : weight;

  always_ff @(posedge clk) begin
    weight <= weight_next;
  end

  // ADD AND SUBTRACT
  // The branch select is registered from the values that weight and second_3 take at the next
  // edge, so the adder's operands no longer wait for the sequence bit's fan-out.
  logic             negate;
  logic [WIDTH:0]   sum;
  logic [WIDTH:0]   difference;

  always_ff @(posedge clk) begin
    negate <= SELECT ? weight_next ^ second_2 : weight_next;
  end

  assign sum        = {past[WIDTH-1], past} + {b_3[WIDTH-1], b_3};
  assign difference = {past[WIDTH-1], past} - {b_3[WIDTH-1], b_3};

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    out_slot   <= slot_3;
    out_tag    <= tag_3;
    out_second <= second_3;
    out_a      <= negate ? difference : sum;
    out_b      <= negate ? sum : difference;
  end

endmodule
