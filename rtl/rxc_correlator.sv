// Golay correlator: four add and subtract stages on the sixteen real streams of a frame.
module rxc_correlator (
  input  logic        clk_f,
  input  logic        rst_f,
  input  logic        bf_valid,
  input  logic [3:0]  bf_slot,
  input  logic [18:0] bf_data,
  input  logic        bf_tag,
  input  logic        bf_second,
  input  logic [3:0]  act_weights,
  output logic        cor_valid,
  output logic [3:0]  cor_slot,
  output logic [22:0] cor_data,
  output logic        cor_tag,
  output logic        cor_second
);

  // STAGE 1
  logic        valid_1;
  logic [3:0]  slot_1;
  logic        tag_1;
  logic        second_1;
  logic [19:0] a_1;
  logic [19:0] b_1;

  rxc_cor_stage #(.DELAY(4), .WIDTH(19)) u_stage1 (
    .clk           (clk_f),
    .rst           (rst_f),
    .weight_source (act_weights[0]),
    .in_valid      (bf_valid),
    .in_slot       (bf_slot),
    .in_tag        (bf_tag),
    .in_second     (bf_second),
    .in_a          (bf_data),
    .in_b          (bf_data),
    .out_valid     (valid_1),
    .out_slot      (slot_1),
    .out_tag       (tag_1),
    .out_second    (second_1),
    .out_a         (a_1),
    .out_b         (b_1)
  );

  // STAGE 2
  logic        valid_2;
  logic [3:0]  slot_2;
  logic        tag_2;
  logic        second_2;
  logic [20:0] a_2;
  logic [20:0] b_2;

  rxc_cor_stage #(.DELAY(8), .WIDTH(20)) u_stage2 (
    .clk           (clk_f),
    .rst           (rst_f),
    .weight_source (act_weights[1]),
    .in_valid      (valid_1),
    .in_slot       (slot_1),
    .in_tag        (tag_1),
    .in_second     (second_1),
    .in_a          (a_1),
    .in_b          (b_1),
    .out_valid     (valid_2),
    .out_slot      (slot_2),
    .out_tag       (tag_2),
    .out_second    (second_2),
    .out_a         (a_2),
    .out_b         (b_2)
  );

  // STAGE 3
  logic        valid_3;
  logic [3:0]  slot_3;
  logic        tag_3;
  logic        second_3;
  logic [21:0] a_3;
  logic [21:0] b_3;

  rxc_cor_stage #(.DELAY(16), .WIDTH(21)) u_stage3 (
    .clk           (clk_f),
    .rst           (rst_f),
    .weight_source (act_weights[2]),
    .in_valid      (valid_2),
    .in_slot       (slot_2),
    .in_tag        (tag_2),
    .in_second     (second_2),
    .in_a          (a_2),
    .in_b          (b_2),
    .out_valid     (valid_3),
    .out_slot      (slot_3),
    .out_tag       (tag_3),
    .out_second    (second_3),
    .out_a         (a_3),
    .out_b         (b_3)
  );

  // STAGE 4
  // The stage gives a_4 for an A firing and b_4 for a B firing on its first output, and the
  // other branch on its second, which nothing reads.
  logic [22:0] other_unused;

  rxc_cor_stage #(.DELAY(32), .WIDTH(22), .SELECT(1)) u_stage4 (
    .clk           (clk_f),
    .rst           (rst_f),
    .weight_source (act_weights[3]),
    .in_valid      (valid_3),
    .in_slot       (slot_3),
    .in_tag        (tag_3),
    .in_second     (second_3),
    .in_a          (a_3),
    .in_b          (b_3),
    .out_valid     (cor_valid),
    .out_slot      (cor_slot),
    .out_tag       (cor_tag),
    .out_second    (cor_second),
    .out_a         (cor_data),
    .out_b         (other_unused)
  );

endmodule
