module rxcorr(clk_f, clk_ring, div_sync, rst_n, test_mode, scan_en, scan_in, scan_out,
    adc_data, adc_valid, fire_start, fire_second, ring_in_data, ring_in_valid, ring_out_data, ring_out_valid,
    ring_rst_n, env_valid, env_first, env_beam, env_data);
  input clk_f;
  input clk_ring;
  input div_sync;
  input rst_n;
  input test_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  input [95:0] adc_data;
  input adc_valid;
  input fire_start;
  input fire_second;
  input [7:0] ring_in_data;
  input ring_in_valid;
  output [7:0] ring_out_data;
  output ring_out_valid;
  input ring_rst_n;
  output env_valid;
  output env_first;
  output [2:0] env_beam;
  output [15:0] env_data;
  wire chain0_q0;
  SDFHx1_ASAP7_75t_R \chain0.reg0  (
    .QN(chain0_q0),
    .CLK(clk_f),
    .D(chain0_q0),
    .SE(scan_en),
    .SI(scan_in[0])
  );
  BUFx2_ASAP7_75t_R out0 (
    .A(chain0_q0),
    .Y(scan_out[0])
  );
  wire chain1_q0;
  SDFHx1_ASAP7_75t_R \chain1.reg0  (
    .QN(chain1_q0),
    .CLK(clk_f),
    .D(chain1_q0),
    .SE(scan_en),
    .SI(scan_in[1])
  );
  BUFx2_ASAP7_75t_R out1 (
    .A(chain1_q0),
    .Y(scan_out[1])
  );
  wire chain2_q0;
  SDFHx1_ASAP7_75t_R \chain2.reg0  (
    .QN(chain2_q0),
    .CLK(clk_f),
    .D(chain2_q0),
    .SE(scan_en),
    .SI(scan_in[2])
  );
  BUFx2_ASAP7_75t_R out2 (
    .A(chain2_q0),
    .Y(scan_out[2])
  );
  wire chain3_q0;
  SDFHx1_ASAP7_75t_R \chain3.reg0  (
    .QN(chain3_q0),
    .CLK(clk_f),
    .D(chain3_q0),
    .SE(scan_en),
    .SI(scan_in[3])
  );
  BUFx2_ASAP7_75t_R out3 (
    .A(chain3_q0),
    .Y(scan_out[3])
  );
  wire chain4_q0;
  SDFHx1_ASAP7_75t_R \chain4.reg0  (
    .QN(chain4_q0),
    .CLK(clk_f),
    .D(chain4_q0),
    .SE(scan_en),
    .SI(scan_in[4])
  );
  BUFx2_ASAP7_75t_R out4 (
    .A(chain4_q0),
    .Y(scan_out[4])
  );
  wire chain5_q0;
  SDFHx1_ASAP7_75t_R \chain5.reg0  (
    .QN(chain5_q0),
    .CLK(clk_f),
    .D(chain5_q0),
    .SE(scan_en),
    .SI(scan_in[5])
  );
  BUFx2_ASAP7_75t_R out5 (
    .A(chain5_q0),
    .Y(scan_out[5])
  );
  wire chain6_q0;
  SDFHx1_ASAP7_75t_R \chain6.reg0  (
    .QN(chain6_q0),
    .CLK(clk_f),
    .D(chain6_q0),
    .SE(scan_en),
    .SI(scan_in[6])
  );
  BUFx2_ASAP7_75t_R out6 (
    .A(chain6_q0),
    .Y(scan_out[6])
  );
  wire chain7_q0;
  SDFHx1_ASAP7_75t_R \chain7.reg0  (
    .QN(chain7_q0),
    .CLK(clk_f),
    .D(chain7_q0),
    .SE(scan_en),
    .SI(scan_in[7])
  );
  BUFx2_ASAP7_75t_R out7 (
    .A(chain7_q0),
    .Y(scan_out[7])
  );
  wire valid_d;
  DFFHQNx1_ASAP7_75t_R valid_reg (
    .QN(env_valid),
    .CLK(clk_f),
    .D(valid_d)
  );
  INVx1_ASAP7_75t_R valid_hold (
    .A(env_valid),
    .Y(valid_d)
  );
  TIELOx1_ASAP7_75t_R tie_0 (
    .L(ring_out_data[0])
  );
  TIELOx1_ASAP7_75t_R tie_1 (
    .L(ring_out_data[1])
  );
  TIELOx1_ASAP7_75t_R tie_2 (
    .L(ring_out_data[2])
  );
  TIELOx1_ASAP7_75t_R tie_3 (
    .L(ring_out_data[3])
  );
  TIELOx1_ASAP7_75t_R tie_4 (
    .L(ring_out_data[4])
  );
  TIELOx1_ASAP7_75t_R tie_5 (
    .L(ring_out_data[5])
  );
  TIELOx1_ASAP7_75t_R tie_6 (
    .L(ring_out_data[6])
  );
  TIELOx1_ASAP7_75t_R tie_7 (
    .L(ring_out_data[7])
  );
  TIELOx1_ASAP7_75t_R tie_8 (
    .L(ring_out_valid)
  );
  TIELOx1_ASAP7_75t_R tie_9 (
    .L(env_first)
  );
  TIELOx1_ASAP7_75t_R tie_10 (
    .L(env_beam[0])
  );
  TIELOx1_ASAP7_75t_R tie_11 (
    .L(env_beam[1])
  );
  TIELOx1_ASAP7_75t_R tie_12 (
    .L(env_beam[2])
  );
  TIELOx1_ASAP7_75t_R tie_13 (
    .L(env_data[0])
  );
  TIELOx1_ASAP7_75t_R tie_14 (
    .L(env_data[1])
  );
  TIELOx1_ASAP7_75t_R tie_15 (
    .L(env_data[2])
  );
  TIELOx1_ASAP7_75t_R tie_16 (
    .L(env_data[3])
  );
  TIELOx1_ASAP7_75t_R tie_17 (
    .L(env_data[4])
  );
  TIELOx1_ASAP7_75t_R tie_18 (
    .L(env_data[5])
  );
  TIELOx1_ASAP7_75t_R tie_19 (
    .L(env_data[6])
  );
  TIELOx1_ASAP7_75t_R tie_20 (
    .L(env_data[7])
  );
  TIELOx1_ASAP7_75t_R tie_21 (
    .L(env_data[8])
  );
  TIELOx1_ASAP7_75t_R tie_22 (
    .L(env_data[9])
  );
  TIELOx1_ASAP7_75t_R tie_23 (
    .L(env_data[10])
  );
  TIELOx1_ASAP7_75t_R tie_24 (
    .L(env_data[11])
  );
  TIELOx1_ASAP7_75t_R tie_25 (
    .L(env_data[12])
  );
  TIELOx1_ASAP7_75t_R tie_26 (
    .L(env_data[13])
  );
  TIELOx1_ASAP7_75t_R tie_27 (
    .L(env_data[14])
  );
  TIELOx1_ASAP7_75t_R tie_28 (
    .L(env_data[15])
  );
endmodule
