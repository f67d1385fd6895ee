// Register ring stage with the staging registers, status reads and apply request.
module rxc_ring #(
  parameter int BEAMS = 8
) (
  input  logic            clk_r,
  input  logic            ring_rst_n,
  output logic            ring_clearing,
  input  logic [7:0]      ring_in_data,
  input  logic            ring_in_valid,
  output logic [7:0]      ring_out_data,
  output logic            ring_out_valid,
  output logic [64*9-1:0] stage_delay,
  output logic [3:0]      stage_weights,
  output logic [2:0]      stage_shift,
  output logic [7:0]      stage_mute,
  output logic            apply_req,
  input  logic            apply_ack,
  input  logic            fire_error,
  input  logic            strobe_error,
  input  logic            orphan_second,
  input  logic            sync_slip,
  input  logic            apply_on_second,
  input  logic            core_in_reset
);

  localparam logic [1:0] OP_WRITE = 2'd0;
  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_APPLY = 2'd2;

  localparam logic [7:0] ADDR_WEIGHTS = 8'h80;
  localparam logic [7:0] ADDR_SHIFT   = 8'h81;
  localparam logic [7:0] ADDR_MUTE    = 8'h82;
  localparam logic [7:0] ADDR_RING    = 8'hC0;
  localparam logic [7:0] ADDR_CORE    = 8'hC1;
  localparam logic [7:0] ADDR_BEAMS   = 8'hC2;
  localparam logic [7:0] ADDR_STATUS  = 8'hC3;

  localparam logic [3:0] LAYOUT_REVISION = 4'd3;

  // RESET
  logic ring_released;
  logic ring_reset;
  logic ring_reset_last;

  rxc_sync u_rst_sync (
    .clk      (clk_r),
    .data_in  (ring_rst_n),
    .data_out (ring_released)
  );

  assign ring_reset = !ring_released;

  always_ff @(posedge clk_r) begin
    ring_reset_last <= ring_reset;
  end

  // The core follows the request toggle from the clk_q edge where this shows,
  // so the toggle is cleared only on the edge after it.
  assign ring_clearing = ring_reset_last;

  // CORE FLAGS
  logic [5:0] core_flags;
  logic [5:0] core_flags_sync;

  assign core_flags = {core_in_reset, apply_on_second, sync_slip, orphan_second, strobe_error, fire_error};

  for (genvar i = 0; i < 6; i++) begin : g_flag_sync
    rxc_sync u_sync (
      .clk      (clk_r),
      .data_in  (core_flags[i]),
      .data_out (core_flags_sync[i])
    );
  end

  // APPLY HANDSHAKE
  logic ack_sync;
  logic apply_pending;

  rxc_sync u_ack_sync (
    .clk      (clk_r),
    .data_in  (apply_ack),
    .data_out (ack_sync)
  );

  assign apply_pending = apply_req ^ ack_sync;

  // FRAME PARSER
  // position counts the bytes of a frame after its header: 1 is the
  // address, 2 the data or read byte, and 3 any byte after those.
  logic       in_frame;
  logic [1:0] position;
  logic       frame_addressed;
  logic       frame_broadcast;
  logic [1:0] frame_op;
  logic [7:0] address;

  logic take;
  logic header;
  logic header_addressed;
  logic last_byte;
  logic write_now;
  logic read_now;
  logic apply_now;
  logic write_accept;

  // A frame cut by the ring reset is dropped to its end: blocked follows the
  // input's valid through the reset and clears at the first idle cycle, so no
  // byte from the middle of a frame is ever taken as a header.
  logic blocked;

  always_ff @(posedge clk_r) begin
    if (ring_reset) begin
      blocked <= ring_in_valid;
    end else begin
      blocked <= blocked && ring_in_valid;
    end
  end

  assign take             = ring_in_valid && !ring_reset && !blocked;
  assign header           = take && !in_frame;
  assign header_addressed = ring_in_data[7] || ring_in_data[3:0] == 4'd0;
  assign last_byte        = take && in_frame && position == 2'd2 && frame_addressed;
  assign write_now        = last_byte && frame_op == OP_WRITE;
  assign read_now         = last_byte && frame_op == OP_READ && !frame_broadcast;
  assign apply_now        = header && header_addressed && ring_in_data[6:5] == OP_APPLY;
  assign write_accept     = write_now && !apply_pending;

  always_ff @(posedge clk_r) begin
    if (ring_reset) begin
      in_frame        <= 1'b0;
      position        <= 2'd0;
      frame_addressed <= 1'b0;
    end else begin
      in_frame <= ring_in_valid;
      if (header) begin
        position        <= 2'd1;
        frame_addressed <= header_addressed;
      end else if (take && position != 2'd3) begin
        position <= position + 2'd1;
      end
    end
  end

  always_ff @(posedge clk_r) begin
    if (header) begin
      frame_broadcast <= ring_in_data[7];
      frame_op        <= ring_in_data[6:5];
    end
    if (take && in_frame && position == 2'd1) begin
      address <= ring_in_data;
    end
  end

  // STAGING REGISTERS
  // Not reset. Entries of beams at or above BEAMS have no register.
  for (genvar e = 0; e < 64; e++) begin : g_entry
    if (e < 8 * BEAMS) begin : g_stored
      logic [8:0] value;

      always_ff @(posedge clk_r) begin
        if (write_accept && address[7:1] == 7'(e)) begin
          if (address[0]) begin
            value[8] <= ring_in_data[0];
          end else begin
            value[7:0] <= ring_in_data;
          end
        end
      end

      assign stage_delay[9*e +: 9] = value;
    end else begin : g_absent
      assign stage_delay[9*e +: 9] = '0;
    end
  end

  always_ff @(posedge clk_r) begin
    if (write_accept && address == ADDR_WEIGHTS) begin
      stage_weights <= ring_in_data[3:0];
    end
    if (write_accept && address == ADDR_SHIFT) begin
      stage_shift <= ring_in_data[2:0];
    end
  end

  // MUTE STAGING
  // Unlike the rest of the staging set, the mask clears on the first clk_ring
  // edge after the ring leaves reset, so a host that never writes it mutes
  // nothing. Clearing it at the reset's start instead could let a firing in
  // the cancel window load the staged set without its mask.
  always_ff @(posedge clk_r) begin
    if (ring_reset_last && !ring_reset) begin
      stage_mute <= 8'd0;
    end else if (write_accept && address == ADDR_MUTE) begin
      stage_mute <= ring_in_data;
    end
  end

  // RING FLAGS
  logic write_refused;

  always_ff @(posedge clk_r) begin
    if (ring_reset) begin
      if (ring_reset_last) begin
        apply_req <= 1'b0;
      end
      write_refused <= 1'b0;
    end else begin
      if (apply_now && !apply_pending) begin
        apply_req <= ~apply_req;
      end
      if (write_now && apply_pending) begin
        write_refused <= 1'b1;
      end
    end
  end

  // FRAME STATUS
  // A write, or a read that is not a broadcast, for this slice that ends
  // before its third byte sets frame_cut on the edge that samples the first
  // idle cycle. A frame dropped after the ring reset never has
  // frame_addressed set, so it cannot set the flag.
  logic frame_ended;
  logic frame_short;
  logic frame_needs_data;
  logic frame_cut;

  assign frame_ended      = in_frame && !ring_in_valid;
  assign frame_short      = frame_addressed && position != 2'd3;
  assign frame_needs_data = frame_op == OP_WRITE || (frame_op == OP_READ && !frame_broadcast);

  always_ff @(posedge clk_r) begin
    if (ring_reset) begin
      frame_cut <= 1'b0;
    end else if (frame_ended && frame_short && frame_needs_data) begin
      frame_cut <= 1'b1;
    end
  end

  // READ DATA
  logic [8:0] read_entry;
  logic [7:0] read_value;

  assign read_entry = stage_delay[9*address[6:1] +: 9];

  always_comb begin
    read_value = 8'd0;
    if (!address[7]) begin
      read_value = address[0] ? {7'd0, read_entry[8]} : read_entry[7:0];
    end else begin
      case (address)
        ADDR_WEIGHTS: read_value = {4'd0, stage_weights};
        ADDR_SHIFT:   read_value = {5'd0, stage_shift};
        ADDR_MUTE:    read_value = stage_mute;
        ADDR_RING:    read_value = {6'd0, write_refused, apply_pending};
        ADDR_CORE:    read_value = {2'd0, core_flags_sync};
        ADDR_BEAMS:   read_value = 8'(BEAMS);
        ADDR_STATUS:  read_value = {LAYOUT_REVISION, 3'd0, frame_cut};
        default:      read_value = 8'd0;
      endcase
    end
  end

  // RING OUTPUT
  // The header leaves with hop decremented, and the third byte of a read
  // for this slice carries the register.
  logic [7:0] out_byte;

  always_comb begin
    out_byte = ring_in_data;
    if (header) begin
      out_byte[3:0] = ring_in_data[3:0] - 4'd1;
    end else if (read_now) begin
      out_byte = read_value;
    end
  end

  always_ff @(posedge clk_r) begin
    if (ring_reset) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= take;
    end
  end

  always_ff @(posedge clk_r) begin
    if (take) begin
      ring_out_data <= out_byte;
    end
  end

endmodule
