// Accumulator: scales the decimated samples, adds the A and B firings of a line through the line buffers and gives the envelope.
module rxc_accumulator (
  input  logic        clk_q,
  input  logic        rst_q,
  input  logic        dec_valid,
  input  logic [2:0]  dec_beam,
  input  logic [8:0]  dec_depth,
  input  logic [23:0] dec_i,
  input  logic [23:0] dec_q,
  input  logic        dec_tag,
  input  logic        dec_second,
  input  logic [2:0]  act_shift,
  output logic        env_valid,
  output logic        env_first,
  output logic [2:0]  env_beam,
  output logic [15:0] env_data,
  output logic        orphan_second
);

  // SCALE AND SATURATE
  logic [2:0]  shift;
  logic [2:0]  shift_now;
  logic [19:0] scaled_i;  // {saturated, value}
  logic [19:0] scaled_q;

  function automatic logic [19:0] scale(input logic [23:0] value, input logic [2:0] amount);
    logic signed [23:0] shifted;
    shifted = signed'(value) >>> amount;
    if (shifted > 24'sd262143) begin
      return {1'b1, 19'h3ffff};
    end else if (shifted < -24'sd262144) begin
      return {1'b1, 19'h40000};
    end else begin
      return {1'b0, shifted[18:0]};
    end
  endfunction

  assign shift_now = (dec_valid && dec_tag) ? act_shift : shift;
  assign scaled_i  = scale(dec_i, shift_now);
  assign scaled_q  = scale(dec_q, shift_now);

  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      shift <= 3'd3;
    end else if (dec_valid && dec_tag) begin
      shift <= act_shift;
    end
  end

  // LINE STATE
  // An A firing writes the line buffers, and a B firing reads them if an A firing came since
  // the last B firing or the reset. A B firing without one is an orphan and gives no output.
  logic line_start;
  logic have_first;
  logic line_write;
  logic line_read;
  logic write_now;
  logic read_now;

  assign line_start = dec_valid && dec_tag && dec_beam == 3'd0;
  assign write_now  = line_start ? !dec_second : line_write;
  assign read_now   = line_start ? dec_second && have_first : line_read;

  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      have_first    <= 1'b0;
      line_write    <= 1'b0;
      line_read     <= 1'b0;
      orphan_second <= 1'b0;
    end else if (line_start) begin
      have_first <= !dec_second;
      line_write <= write_now;
      line_read  <= read_now;
      if (dec_second && !have_first) begin
        orphan_second <= 1'b1;
      end
    end
  end

  // LINE BUFFERS
  // Beams 0 to 3 use buffer 0 and beams 4 to 7 buffer 1.
  logic [1:0]  ram_enable;
  logic        ram_write;
  logic [10:0] ram_address;
  logic [38:0] ram_data;  // {saturated, I, Q}, also the B sample on its way to the adder
  logic [38:0] ram_read_data [2];

  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      ram_enable <= '0;
    end else begin
      ram_enable[0] <= dec_valid && (write_now || read_now) && !dec_beam[2];
      ram_enable[1] <= dec_valid && (write_now || read_now) && dec_beam[2];
    end
  end

  always_ff @(posedge clk_q) begin
    ram_write   <= write_now;
    ram_address <= {dec_beam[1:0], dec_depth};
    ram_data    <= {scaled_i[19] || scaled_q[19], scaled_i[18:0], scaled_q[18:0]};
  end

  rxc_ram_line u_line0 (
    .clk        (clk_q),
    .enable     (ram_enable[0]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_data),
    .read_data  (ram_read_data[0])
  );

  rxc_ram_line u_line1 (
    .clk        (clk_q),
    .enable     (ram_enable[1]),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_data),
    .read_data  (ram_read_data[1])
  );

  // PIPELINE TO THE ADDER
  logic        valid_1;
  logic        valid_2;
  logic        valid_3;
  logic [2:0]  beam_1;
  logic [2:0]  beam_2;
  logic [2:0]  beam_3;
  logic        first_1;
  logic        first_2;
  logic        first_3;
  logic [38:0] sample_2;
  logic [38:0] sample_3;
  logic [38:0] stored_0;
  logic [38:0] stored_1;

  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
      valid_3 <= 1'b0;
    end else begin
      valid_1 <= dec_valid && read_now;
      valid_2 <= valid_1;
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk_q) begin
    beam_1   <= dec_beam;
    beam_2   <= beam_1;
    beam_3   <= beam_2;
    first_1  <= dec_beam == 3'd0 && dec_depth == 9'd0;
    first_2  <= first_1;
    first_3  <= first_2;
    sample_2 <= ram_data;
    sample_3 <= sample_2;
    stored_0 <= ram_read_data[0];
    stored_1 <= ram_read_data[1];
  end

  // ADD THE FIRINGS
  logic [38:0] stored;
  logic        valid_4;
  logic [2:0]  beam_4;
  logic        first_4;
  logic        saturated_4;
  logic [19:0] sum_i;
  logic [19:0] sum_q;

  assign stored = beam_3[2] ? stored_1 : stored_0;

  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk_q) begin
    beam_4      <= beam_3;
    first_4     <= first_3;
    saturated_4 <= stored[38] || sample_3[38];
    sum_i       <= 20'(signed'(stored[37:19])) + 20'(signed'(sample_3[37:19]));
    sum_q       <= 20'(signed'(stored[18:0])) + 20'(signed'(sample_3[18:0]));
  end

  // MAGNITUDE
  logic [23:0] magnitude;

  rxc_acc_cordic u_cordic (
    .clk       (clk_q),
    .in_i      (sum_i),
    .in_q      (sum_q),
    .magnitude (magnitude)
  );

  logic [3:0] valid_cordic;
  logic [2:0] beam_cordic [4];
  logic [3:0] first_cordic;
  logic [3:0] saturated_cordic;

  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      valid_cordic <= '0;
    end else begin
      valid_cordic <= {valid_cordic[2:0], valid_4};
    end
  end

  always_ff @(posedge clk_q) begin
    beam_cordic[0]   <= beam_4;
    beam_cordic[1]   <= beam_cordic[0];
    beam_cordic[2]   <= beam_cordic[1];
    beam_cordic[3]   <= beam_cordic[2];
    first_cordic     <= {first_cordic[2:0], first_4};
    saturated_cordic <= {saturated_cordic[2:0], saturated_4};
  end

  // ENVELOPE
  // x_12 is never negative, so a logical shift gives floor(x_12 / 16).
  logic [23:0] envelope;

  assign envelope = magnitude >> 4;

  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      env_valid <= 1'b0;
      env_first <= 1'b0;
    end else begin
      env_valid <= valid_cordic[3];
      env_first <= valid_cordic[3] && first_cordic[3];
    end
  end

  // The beam output holds between samples and is known from the reset on.
  always_ff @(posedge clk_q) begin
    if (rst_q) begin
      env_beam <= 3'd0;
    end else if (valid_cordic[3]) begin
      env_beam <= beam_cordic[3];
    end
  end

  always_ff @(posedge clk_q) begin
    if (saturated_cordic[3] || envelope > 24'd65535) begin
      env_data <= 16'hffff;
    end else begin
      env_data <= envelope[15:0];
    end
  end

endmodule
