// Beamformer constant rotation sum, 4096 p + 946 b + 392 c + 1448 d, floored over 4096.
module rxc_bf_weight (
  input  logic        clk_f,
  input  logic [18:0] term_0,
  input  logic [21:0] term_946,
  input  logic [21:0] term_392,
  input  logic [20:0] term_1448,
  output logic [18:0] result
);

  // The sum is kept modulo 2^31, which holds every bit of the floored 19-bit result.
  localparam int WIDTH = 31;

  function automatic logic [2*WIDTH-1:0] compress(
    input logic [WIDTH-1:0] first,
    input logic [WIDTH-1:0] second,
    input logic [WIDTH-1:0] third
  );
    logic [WIDTH-1:0] sum;
    logic [WIDTH-1:0] carry;
    sum   = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    return {carry, sum};
  endfunction

  // OPERANDS
  // 946 = 1024 - 64 - 16 + 2, 392 = 512 - 128 + 8, 1448 = 2048 - 512 - 128 + 32 + 8.
  // Each subtracted term is taken inverted, and its +2^k goes into the constant 848,
  // which fills the empty low bits of the 4096 p term.
  logic [WIDTH-1:0] base;
  logic [WIDTH-1:0] value_946;
  logic [WIDTH-1:0] value_392;
  logic [WIDTH-1:0] value_1448;
  logic [WIDTH-1:0] operand [13];

  assign base       = WIDTH'(signed'(term_0));
  assign value_946  = WIDTH'(signed'(term_946));
  assign value_392  = WIDTH'(signed'(term_392));
  assign value_1448 = WIDTH'(signed'(term_1448));

  assign operand[0]  = (base << 12) | WIDTH'(848);
  assign operand[1]  = value_946 << 10;
  assign operand[2]  = (~value_946) << 6;
  assign operand[3]  = (~value_946) << 4;
  assign operand[4]  = value_946 << 1;
  assign operand[5]  = value_392 << 9;
  assign operand[6]  = (~value_392) << 7;
  assign operand[7]  = value_392 << 3;
  assign operand[8]  = value_1448 << 11;
  assign operand[9]  = (~value_1448) << 9;
  assign operand[10] = (~value_1448) << 7;
  assign operand[11] = value_1448 << 5;
  assign operand[12] = value_1448 << 3;

  // CARRY-SAVE TREE
  logic [WIDTH-1:0] level1 [9];
  logic [WIDTH-1:0] level2 [6];
  logic [WIDTH-1:0] level3 [4];
  logic [WIDTH-1:0] level4 [3];
  logic [WIDTH-1:0] sum_vector;
  logic [WIDTH-1:0] carry_vector;

  assign {level1[1], level1[0]} = compress(operand[0], operand[1], operand[2]);
  assign {level1[3], level1[2]} = compress(operand[3], operand[4], operand[5]);
  assign {level1[5], level1[4]} = compress(operand[6], operand[7], operand[8]);
  assign {level1[7], level1[6]} = compress(operand[9], operand[10], operand[11]);
  assign level1[8] = operand[12];

  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign {level2[5], level2[4]} = compress(level1[6], level1[7], level1[8]);

  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);

  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];

  always_ff @(posedge clk_f) begin
    {carry_vector, sum_vector} <= compress(level4[0], level4[1], level4[2]);
  end

  // FINAL ADD AND FLOOR
  always_ff @(posedge clk_f) begin
    result <= 19'((sum_vector + carry_vector) >> 12);
  end

endmodule
