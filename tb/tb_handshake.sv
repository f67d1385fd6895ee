`timescale 1ns/1fs
module tb_handshake;

  localparam real PERIOD_F = 0.78125;
  localparam int  MAX_APPLIES = 64;
  localparam int  FAILURES_SHOWN = 5;
  localparam real NOT_SEEN = 1.0e9;

  // OPTIONS
  function automatic real real_option(string name, real value);
    void'($value$plusargs({name, "=%f"}, value));
    return value;
  endfunction

  function automatic int int_option(string name, int value);
    void'($value$plusargs({name, "=%d"}, value));
    return value;
  endfunction

  function automatic string string_option(string name, string value);
    void'($value$plusargs({name, "=%s"}, value));
    return value;
  endfunction

  int    case_number     = int_option("case", 0);
  bit    test_mode       = int_option("test_mode", 0) != 0;
  bit    unknown_divider = int_option("unknown_divider", 0) != 0;
  bit    trace           = $test$plusargs("trace");

  // In test mode every domain runs on clk_f, and the times of the ring's
  // sequence (fall_offset, ring_low_extra, ring_gap, core_offset and
  // fire_time), given in ns of the functional clk_ring, shrink with its
  // period.
  real   period_ring     = test_mode ? PERIOD_F : 10.0;
  real   period_q        = test_mode ? PERIOD_F : 4.0 * PERIOD_F;
  real   scale           = period_ring / 10.0;
  real   drive_delay     = test_mode ? 0.05 : 0.2;

  real   start_f         = real_option("start_f", 0.1);
  real   start_ring      = real_option("start_ring", 0.0);
  real   request_delay   = real_option("request_delay", 0.0);   // apply_req to the core
  real   clearing_delay  = real_option("clearing_delay", 0.0);  // ring_clearing to the core
  real   ack_delay       = real_option("ack_delay", 0.0);       // apply_ack to the ring side
  real   pin_delay_ring  = real_option("pin_delay_ring", 0.0);  // ring_rst_n port to the ring side
  real   pin_delay_core  = real_option("pin_delay_core", 0.0);  // ring_rst_n port to the core
  real   fall_offset     = real_option("fall_offset", 1.0);     // after the reference clk_ring edge
  int    ring_low        = int_option("ring_low", 8);           // clk_ring cycles
  real   ring_low_extra  = real_option("ring_low_extra", 0.3);
  int    ring_resets     = int_option("ring_resets", 1);
  real   ring_gap        = real_option("ring_gap", 40.0);
  bit    core_reset_on   = $test$plusargs("core_offset=");
  real   core_offset     = real_option("core_offset", 0.0);     // fall of rst_n after the ring's fall
  real   core_low        = real_option("core_low", 4 * PERIOD_F + 0.05);
  int    core_resets     = int_option("core_resets", 1);
  real   core_gap        = real_option("core_gap", 60.0);
  int    sync_after      = int_option("sync_after", 4);         // clk_f edges from the rise of rst_n
  bit    parity          = int_option("parity", 1) != 0;        // toggles at 1 before the fall
  bit    header_on       = $test$plusargs("header=");
  int    header_at       = int_option("header", 0);             // clk_ring edges from the reference edge
  string firing          = string_option("firing", "none");     // none, every or one
  real   fire_time       = real_option("fire_time", 0.0);       // after the ring's fall
  string access          = string_option("access", "none");     // none, apply, write or read
  real   powerup_ring    = real_option("powerup_ring", 85.0);
  real   powerup_core    = real_option("powerup_core", 10.0);
  string late_name       = string_option("late", "none");
  int    late_change     = int_option("late_change", 0);

  // CLOCKS
  logic clk_f = 0;
  logic clk_ring = 0;

  initial begin
    #(start_f + 0.0001);
    forever begin
      clk_f = 1;
      #(PERIOD_F / 2);
      clk_f = 0;
      #(PERIOD_F / 2);
    end
  end

  initial begin
    #(start_ring + 0.0003);
    if (!test_mode) forever begin
      clk_ring = 1;
      #(period_ring / 2);
      clk_ring = 0;
      #(period_ring / 2);
    end
  end

  logic       clk_h_divided;
  logic       clk_q_divided;
  logic       div_load;
  logic [1:0] phase_f;
  logic       clk_h;
  logic       clk_q;
  logic       clk_r;

  rxc_divider u_divider (
    .clk_f    (clk_f),
    .div_load (div_load),
    .clk_h    (clk_h_divided),
    .clk_q    (clk_q_divided)
  );

  always_ff @(posedge clk_f) phase_f <= div_load ? 2'd3 : phase_f + 2'd1;

  assign clk_h = test_mode ? clk_f : clk_h_divided;
  assign clk_q = test_mode ? clk_f : clk_q_divided;
  assign clk_r = test_mode ? clk_f : clk_ring;

  // The divider has no reset. It starts at 0 unless the case asks for the
  // unknown start of a four-state power-up, and is forced to 0 ahead of the
  // first clk_f edge so that its registers keep a single writer.
  initial if (!unknown_divider) begin
    force u_divider.clk_h = 0;
    force u_divider.clk_q = 0;
    #0.00005;
    release u_divider.clk_h;
    release u_divider.clk_q;
  end

  // RESETS
  logic rst_n = 0;
  logic div_sync = 0;
  logic ring_port = 0;                // ring_rst_n at the port
  logic pin_ring = 0;
  logic pin_core = 0;

  always @(ring_port) pin_ring <= #(pin_delay_ring) ring_port;
  always @(ring_port) pin_core <= #(pin_delay_core) ring_port;

  logic rst_f;
  logic rst_h;
  logic rst_q;
  logic core_in_reset;
  logic sync_slip;

  rxc_reset_ctrl u_reset (
    .clk_f         (clk_f),
    .clk_h         (clk_h),
    .clk_q         (clk_q),
    .rst_n         (rst_n),
    .div_sync      (div_sync),
    .phase_f       (phase_f),
    .div_load      (div_load),
    .rst_f         (rst_f),
    .rst_h         (rst_h),
    .rst_q         (rst_q),
    .core_in_reset (core_in_reset),
    .sync_slip     (sync_slip)
  );

  // HANDSHAKE UNITS
  logic [7:0]      ring_in_data = 0;
  logic            ring_in_valid = 0;
  logic [7:0]      ring_out_data;
  logic            ring_out_valid;
  logic [64*9-1:0] stage_delay;
  logic [3:0]      stage_weights;
  logic [2:0]      stage_shift;
  logic [7:0]      stage_mute;
  logic [64*9-1:0] act_delay;
  logic [3:0]      act_weights;
  logic [2:0]      act_shift;
  logic [7:0]      act_mute;
  logic            ring_clearing;
  logic            apply_req;
  logic            apply_ack;
  logic            apply_on_second;
  logic            fire_accept;
  logic            request_crossed;
  logic            clearing_crossed;
  logic            ack_crossed;

  always @(apply_req) request_crossed <= #(request_delay) apply_req;
  always @(ring_clearing) clearing_crossed <= #(clearing_delay) ring_clearing;
  always @(apply_ack) ack_crossed <= #(ack_delay) apply_ack;

  rxc_ring u_ring (
    .clk_r           (clk_r),
    .ring_rst_n      (pin_ring),
    .ring_clearing   (ring_clearing),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .stage_delay     (stage_delay),
    .stage_weights   (stage_weights),
    .stage_shift     (stage_shift),
    .stage_mute      (stage_mute),
    .apply_req       (apply_req),
    .apply_ack       (ack_crossed),
    .fire_error      (1'b0),
    .strobe_error    (1'b0),
    .orphan_second   (1'b0),
    .sync_slip       (1'b0),
    .apply_on_second (apply_on_second),
    .core_in_reset   (core_in_reset)
  );

  rxc_settings u_settings (
    .clk_q              (clk_q),
    .rst_q              (rst_q),
    .ring_rst_n         (pin_core),
    .ring_clearing      (clearing_crossed),
    .apply_req          (request_crossed),
    .apply_ack          (apply_ack),
    .stage_delay        (stage_delay),
    .stage_weights      (stage_weights),
    .stage_shift        (stage_shift),
    .stage_mute         (stage_mute),
    .fire_accept        (fire_accept),
    .fire_accept_second (1'b0),
    .act_delay          (act_delay),
    .act_weights        (act_weights),
    .act_shift          (act_shift),
    .act_mute           (act_mute),
    .apply_on_second    (apply_on_second)
  );

  // FIRING
  // As in the demodulator: fire_start is registered, accepted a cycle later
  // outside the reset, and loads on the edge after that.
  logic fire_start = 0;
  logic fire_registered = 0;
  logic port_in_reset = 1;
  bit   fire_every = 0;

  always_ff @(posedge clk_q) begin
    fire_registered <= fire_start || fire_every;
    port_in_reset   <= rst_q;
    fire_accept     <= (rst_q !== 1'b0) ? 1'b0 : (fire_registered && !port_in_reset);
  end

  // FAILURES
  int    checks = 0;
  int    failures = 0;
  string failure_list = "";

  function automatic void check(bit ok, string tag, string detail);
    checks++;
    if (ok) return;
    failures++;
    if (failures <= FAILURES_SHOWN) failure_list = {failure_list, failure_list == "" ? "" : " ", tag, "(", detail, ")"};
    if (trace) $display("%10.3f FAIL %s %s", $realtime, tag, detail);
  endfunction

  // APPLY IDENTITIES
  // Each value of the request toggle carries the apply that set it (1 and
  // up), the ring reset's clear (-1) or power-up (0), and the id follows the
  // value through the crossing and both synchronizer stages.
  localparam int CLEARED = -1;

  typedef enum int {UNUSED, OUTSTANDING, LOADED, CANCELLED} apply_state_t;

  apply_state_t state [MAX_APPLIES];
  realtime      header_time [MAX_APPLIES];
  bit           after_release [MAX_APPLIES];
  bit           first_cycle [MAX_APPLIES];
  bit           port_high [MAX_APPLIES];
  int           release_of [MAX_APPLIES];
  logic [3:0]   sent_weights [MAX_APPLIES];
  logic [2:0]   sent_shift [MAX_APPLIES];
  logic [7:0]   sent_mute [MAX_APPLIES];
  logic [8:0]   sent_delay [MAX_APPLIES];

  int      request_id = 0;
  int      next_request_id = 0;
  int      crossed_id = 0;
  int      stage1_id = 0;
  int      stage2_id = 0;
  int      applies = 0;
  int      loads = 0;
  int      cancels_core = 0;
  int      cancels_ring = 0;
  int      releases = 0;
  realtime last_port_fall = -1;
  realtime last_release = -1;
  realtime last_load = -1;

  always @(apply_req) request_id = next_request_id;
  always @(request_id or apply_req) crossed_id <= #(request_delay) request_id;

  always @(posedge clk_q) begin
    logic stage1_before;
    logic stage2_before;
    int   stage1_id_before;
    int   crossed_id_before;
    stage1_before = u_settings.u_request_sync.stage1;
    stage2_before = u_settings.u_request_sync.stage2;
    stage1_id_before = stage1_id;
    crossed_id_before = crossed_id;
    #0.0002;
    if (u_settings.u_request_sync.stage2 !== stage2_before) begin
      if (stage1_id_before == CLEARED && stage2_id > 0 && state[stage2_id] == OUTSTANDING) state[stage2_id] = CANCELLED;
      stage2_id = stage1_id_before;
    end
    if (u_settings.u_request_sync.stage1 !== stage1_before) stage1_id = crossed_id_before;
  end

  // RING SIDE EVENTS
  // Judged on the values just before each clk_ring edge. The clear of the
  // request toggle is expected on the fourth edge of a ring reset, the first
  // with ring_reset_last, as the interface specification has it.
  always @(posedge clk_r) begin
    if (u_ring.ring_reset === 1'b0 && u_ring.apply_now === 1'b1 && u_ring.apply_pending === 1'b0) begin
      applies++;
      next_request_id = applies;
      state[applies] = OUTSTANDING;
      header_time[applies] = $realtime;
      after_release[applies] = last_port_fall < last_release;
      release_of[applies] = releases;
      first_cycle[applies] = u_ring.ring_reset_last === 1'b1;
      port_high[applies] = ring_port === 1'b1;
      // The set sent is the staging set after this edge, which may clear the mask.
      fork
        begin
          automatic int id = applies;
          #0.0001;
          sent_weights[id] = stage_weights;
          sent_shift[id] = stage_shift;
          sent_mute[id] = stage_mute;
          sent_delay[id] = stage_delay[8:0];
        end
      join_none
    end else if (u_ring.ring_reset === 1'b1 && u_ring.ring_reset_last === 1'b1 && apply_req !== 1'b0) begin
      next_request_id = CLEARED;
    end
  end

  // CORE SIDE EVENTS
  // Judged on the values just before each clk_q edge. The fall margin runs
  // from the edge where the core starts to follow to the first edge with the
  // cleared request, and the rise margin from the edge where it stops to the
  // first edge with the request of an apply taken in the first clk_ring cycle
  // after a release. The rise margin counts only an apply taken with
  // ring_rst_n high and seen outside a core reset, since any other is
  // cancelled anyway.
  realtime follow_on = -1;
  realtime follow_off = -1;
  realtime first_clear_edge = -1;
  realtime first_apply_edge = -1;
  real     margin_fall = NOT_SEEN;
  real     margin_rise = NOT_SEEN;

  task automatic judge_set(int id);
    #0.01;
    check(act_weights === sent_weights[id] && act_shift === sent_shift[id] && act_mute === sent_mute[id] &&
          act_delay[8:0] === {sent_delay[id][8:3], sent_delay[id][2] && !(&sent_delay[id][8:3]), sent_delay[id][1:0]},
          "WRONG_SET", $sformatf("apply %0d weights %h/%h shift %h/%h mute %h/%h", id, act_weights, sent_weights[id],
          act_shift, sent_shift[id], act_mute, sent_mute[id]));
  endtask

  always @(posedge clk_q) begin
    if (u_settings.load === 1'b1 && u_settings.rst_q === 1'b0) begin
      loads++;
      last_load = $realtime;
      if (stage2_id <= 0) begin
        check(0, "SPURIOUS_LOAD", $sformatf("t=%0.3f request from %s", $realtime, stage2_id == 0 ? "power-up" : "ring clear"));
      end else if (state[stage2_id] != OUTSTANDING) begin
        check(0, "CANCELLED_LOAD", $sformatf("t=%0.3f apply %0d %s", $realtime, stage2_id, state[stage2_id].name()));
      end else begin
        state[stage2_id] = LOADED;
        fork
          begin
            automatic int id = stage2_id;
            judge_set(id);
          end
        join_none
      end
    end else if ((u_settings.rst_q === 1'b1 || u_settings.follow_ring === 1'b1) && u_settings.request_sync !== apply_ack) begin
      if (stage2_id > 0 && state[stage2_id] == OUTSTANDING) begin
        state[stage2_id] = CANCELLED;
        if (u_settings.rst_q === 1'b1) begin
          cancels_core++;
        end else begin
          cancels_ring++;
          check(!(after_release[stage2_id] && port_high[stage2_id] && last_port_fall < header_time[stage2_id]), "APPLY_LOST",
                $sformatf("apply %0d of t=%0.3f taken back by the follow at t=%0.3f", stage2_id, header_time[stage2_id], $realtime));
        end
      end
    end

    if (u_settings.request_sync === 1'b0 && apply_ack === 1'b1 && stage2_id == CLEARED && first_clear_edge < 0) begin
      first_clear_edge = $realtime;
      check(u_settings.follow_ring === 1'b1 || u_settings.rst_q === 1'b1, "FOLLOW_LATE",
            $sformatf("t=%0.3f cleared request seen before the follow", $realtime));
      if (u_settings.follow_ring === 1'b1 && $realtime - follow_on < margin_fall) margin_fall = $realtime - follow_on;
    end
    if (stage2_id > 0 && first_cycle[stage2_id] && port_high[stage2_id] && u_settings.rst_q === 1'b0 &&
        u_settings.request_sync !== apply_ack && first_apply_edge < 0 && release_of[stage2_id] == releases) begin
      first_apply_edge = $realtime;
      if (u_settings.follow_ring !== 1'b1 && follow_off > 0) margin_rise = $realtime - follow_off;
    end
  end

  always @(posedge clk_q) begin
    bit following;
    following = u_settings.follow_ring === 1'b1;
    #0.0001;
    if (!following && u_settings.follow_ring === 1'b1) begin
      follow_on = $realtime;
      first_clear_edge = -1;
    end
    if (following && u_settings.follow_ring !== 1'b1) follow_off = $realtime;
  end

  // RING RELEASE
  // The first clk_ring edge after a release judges an apply header against
  // the pending flag as it stands here.
  logic [7:0] read_back;
  bit         read_seen = 0;

  always @(posedge clk_r) begin
    if (u_ring.read_now === 1'b1) begin
      read_back = u_ring.read_value;
      read_seen = 1;
    end
  end

  always @(negedge u_ring.ring_reset) begin
    releases++;
    last_release = $realtime;
    #0.0001;
    check(u_ring.apply_pending === 1'b0, "PENDING_AT_RELEASE", $sformatf("release %0d apply_pending %b", releases, u_ring.apply_pending));
  end

  // LATE SYNCHRONIZERS
  // The chosen change at one synchronizer's input is taken one destination
  // edge late: its first stage is forced to the old value over the edge that
  // would have captured the change.
  bit armed = 0;
  bit late_taken = 0;

  `define LATE(NAME, PATH, CLK) \
    int   changes_``NAME = 0; \
    logic held_``NAME; \
    always @(PATH.data_in) if (armed) changes_``NAME++; \
    initial if (late_name == `"NAME`") begin \
      wait (armed); \
      wait (changes_``NAME == late_change); \
      held_``NAME = PATH.stage1; \
      force PATH.stage1 = held_``NAME; \
      @(posedge CLK); \
      late_taken = 1; \
      #0.0005; \
      release PATH.stage1; \
    end

  `LATE(ring_reset, u_ring.u_rst_sync, clk_r)
  `LATE(ring_ack, u_ring.u_ack_sync, clk_r)
  `LATE(core_request, u_settings.u_request_sync, clk_q)
  `LATE(core_pin, u_settings.u_ring_rst_sync, clk_q)
  `LATE(core_clearing, u_settings.u_ring_clear_sync, clk_q)
  `LATE(core_reset, u_reset.u_rst_sync, clk_f)
  `undef LATE

  // UNKNOWNS
  bit    settled = 0;
  string unknown_seen = "";

  always @(posedge clk_q) begin
    if (settled && unknown_seen == "" &&
        $isunknown({apply_req, apply_ack, u_settings.request_sync, u_settings.follow_ring, u_ring.ack_sync, u_ring.apply_pending}))
      unknown_seen = $sformatf("t=%0.3f req %b ack %b request_sync %b follow %b ack_sync %b pending %b", $realtime, apply_req,
                               apply_ack, u_settings.request_sync, u_settings.follow_ring, u_ring.ack_sync, u_ring.apply_pending);
  end

  // RING FRAMES
  task automatic ring_edge();
    @(posedge clk_r);
    #(drive_delay);
  endtask

  task automatic send_frame(input int length, input logic [7:0] byte0, byte1, byte2);
    ring_in_valid = 1;
    ring_in_data = byte0;
    if (length > 1) begin
      ring_edge();
      ring_in_data = byte1;
    end
    if (length > 2) begin
      ring_edge();
      ring_in_data = byte2;
    end
    ring_edge();
    ring_in_valid = 0;
    ring_in_data = 0;
    ring_edge();
  endtask

  task automatic write_set(input logic [7:0] weights, shift, mute, delay);
    send_frame(3, 8'h00, 8'h80, weights);
    send_frame(3, 8'h00, 8'h81, shift);
    send_frame(3, 8'h00, 8'h82, mute);
    send_frame(3, 8'h00, 8'h00, delay);
    send_frame(3, 8'h00, 8'h01, 8'h00);
  endtask

  task automatic send_apply();
    send_frame(1, 8'h40, 8'h00, 8'h00);
  endtask

  task automatic fire_once();
    fire_start = 1;
    @(posedge clk_q);
    #0.0001;
    fire_start = 0;
  endtask

  task automatic pulse_core_reset();
    rst_n = 0;
    #(core_low);
    rst_n = 1;
    repeat (sync_after - 1) @(posedge clk_f);
    #(PERIOD_F / 8);
    div_sync = 1;
    @(posedge clk_f);
    #(PERIOD_F / 8);
    div_sync = 0;
  endtask

  // RESULT
  function automatic string margin(real value);
    return value == NOT_SEEN ? "-" : $sformatf("%0.3f", value);
  endfunction

  task automatic report();
    $display("RESULT case=%0d checks=%0d failures=%0d applies=%0d loads=%0d cancelled_core=%0d cancelled_ring=%0d margin_fall=%s margin_rise=%s late=%0d [%s]",
             case_number, checks, failures, applies, loads, cancels_core, cancels_ring, margin(margin_fall), margin(margin_rise),
             late_taken, failure_list);
  endtask

  initial begin
    #(test_mode ? 40000 : 400000);
    check(0, "TIMEOUT", $sformatf("t=%0.1f", $realtime));
    report();
    $finish;
  end

  // MAIN SEQUENCE
  realtime reference_edge;
  realtime fall_time;
  realtime fire_edge = -1;
  realtime first_ring_edge = -1;      // clk_ring edge that takes the fall into u_rst_sync
  int      fire_loaded = -1;

  always @(negedge u_ring.u_rst_sync.stage1) if (armed && first_ring_edge < 0) first_ring_edge = $realtime;

  initial begin
    // power-up with both resets asserted
    fork
      begin
        #(powerup_ring);
        ring_port = 1;
      end
      begin
        #(powerup_core);
        pulse_core_reset();
      end
    join
    wait (u_reset.core_reset === 1'b0 && u_ring.ring_reset === 1'b0);
    repeat (4) ring_edge();
    settled = 1;
    check(!$isunknown({apply_req, apply_ack, u_ring.apply_pending}), "X_POWERUP",
          $sformatf("req %b ack %b pending %b", apply_req, apply_ack, u_ring.apply_pending));

    // staging sets, with one loaded apply between them for toggles at 1
    write_set(8'h05, 8'h02, 8'h11, 8'h33);
    if (parity) begin
      send_apply();
      fire_every = 1;
      repeat (40) ring_edge();
      fire_every = 0;
    end
    write_set(8'h09, 8'h04, 8'h22, 8'h44);
    repeat (6) ring_edge();

    // Reference edge and fall, moved later to leave room for a header,
    // rst_n or a firing that come before the fall.
    @(posedge clk_r);
    reference_edge = $realtime;
    armed = 1;
    if (header_on && header_at < 0) reference_edge += (1 - header_at) * period_ring;
    else if (header_on) reference_edge += period_ring;
    if (core_reset_on && core_offset < 0) reference_edge += $ceil(-core_offset * scale / period_ring + 1) * period_ring;
    if (fire_time < 0) reference_edge += $ceil(-fire_time * scale / period_ring + 1) * period_ring;
    fall_time = reference_edge + fall_offset * scale;

    fork
      if (header_on) begin
        #(reference_edge + (header_at - 1) * period_ring + drive_delay - $realtime);
        ring_in_valid = 1;
        ring_in_data = 8'h40;
        ring_edge();
        ring_in_valid = 0;
        ring_in_data = 0;
      end

      if (firing == "every") begin
        #(fall_time + fire_time * scale - $realtime);
        fire_every = 1;
      end

      if (firing == "one") begin
        #(fall_time + fire_time * scale - $realtime);
        fire_start = 1;
        @(posedge clk_q);
        fire_edge = $realtime;
        #0.0001;
        fire_start = 0;
        @(posedge clk_q);
        @(posedge clk_q);
        #0.001;
        fire_loaded = last_load > $realtime - 0.01;
      end

      begin
        #(fall_time - $realtime);
        for (int count = 0; count < ring_resets; count++) begin
          ring_port = 0;
          last_port_fall = $realtime;
          #(ring_low * period_ring + ring_low_extra * scale);
          ring_port = 1;
          if (count < ring_resets - 1) #(ring_gap * scale);
        end
      end

      if (core_reset_on) begin
        #(fall_time + core_offset * scale - $realtime);
        for (int count = 0; count < core_resets; count++) begin
          pulse_core_reset();
          if (count < core_resets - 1) #(core_gap);
        end
      end

      // an access in the first clk_ring cycle after each release, left running past the join
      if (access != "none") fork
        for (int count = 0; count < ring_resets; count++) begin
          wait (u_ring.ring_reset === 1'b1);
          wait (u_ring.ring_reset === 1'b0);
          #(drive_delay);
          if (access == "apply") begin
            ring_in_valid = 1;
            ring_in_data = 8'h40;
            ring_edge();
            ring_in_valid = 0;
            ring_in_data = 0;
          end
          if (access == "write") send_frame(3, 8'h00, 8'h80, 8'h0c);
          if (access == "read") send_frame(3, 8'h20, 8'hc0, 8'h00);
        end
      join_none
    join

    // settle, then one firing that must load any outstanding apply
    #(test_mode ? 60 : 600);
    wait (rst_q === 1'b0 && u_ring.ring_reset === 1'b0);
    repeat (4) @(posedge clk_q);
    begin
      int outstanding;
      outstanding = 0;
      for (int id = 1; id <= applies; id++) if (state[id] == OUTSTANDING) outstanding = id;
      fire_once();
      repeat (4) @(posedge clk_q);
      if (outstanding > 0) check(state[outstanding] == LOADED, "NOT_LOADED", $sformatf("apply %0d", outstanding));
    end
    repeat (10) ring_edge();

    // end state and the accesses after the releases
    check(u_ring.apply_pending === 1'b0 && apply_req === apply_ack, "END_STATE",
          $sformatf("req %b ack %b pending %b", apply_req, apply_ack, u_ring.apply_pending));
    if (access == "write")
      check(u_ring.write_refused === 1'b0 && stage_weights === 4'hc, "WRITE_REFUSED",
            $sformatf("refused %b weights %h", u_ring.write_refused, stage_weights));
    if (access == "read") check(read_seen && read_back === 8'h00, "READ_C0", $sformatf("%h", read_back));

    // cancel window of a single firing, judged when no core reset is near
    if (firing == "one" && fire_edge > 0 && first_ring_edge > 0) begin
      realtime third_edge;
      int      edges_after;
      real     age;
      third_edge = first_ring_edge + 2 * period_ring;
      if (fire_edge > third_edge) edges_after = 1 + $rtoi((fire_edge - third_edge - 0.0005) / period_q);
      else edges_after = -$rtoi((third_edge - fire_edge) / period_q);
      if (!core_reset_on && header_on && applies > 0) begin
        age = (fire_edge - header_time[applies]) / period_q;
        if ((header_time[applies] < first_ring_edge || header_at <= 0) && fire_edge < third_edge && age >= 3.999 &&
            header_time[applies] < fire_edge)
          check(fire_loaded == 1, "WINDOW_MISS",
                $sformatf("firing at %0.3f before the third clk_ring edge at %0.3f, header %0.2f clk_q edges old", fire_edge,
                          third_edge, age));
        // A late synchronizer on the core side moves the follow one clk_q edge later.
        if (fire_loaded == 1)
          check(edges_after < ((late_name == "none" || late_name == "ring_reset") ? 3 : 4), "WINDOW_LATE",
                $sformatf("firing on clk_q edge %0d after the third clk_ring edge loaded", edges_after));
      end
    end

    // closing apply, which must load at the next firing
    begin
      int applies_before;
      applies_before = applies;
      send_apply();
      repeat (4) ring_edge();
      fire_once();
      repeat (4) @(posedge clk_q);
      check(applies == applies_before + 1 && state[applies] == LOADED, "CLOSING_APPLY",
            $sformatf("applies %0d to %0d, last %s", applies_before, applies, state[applies].name()));
      repeat (10) ring_edge();
      check(u_ring.apply_pending === 1'b0 && apply_req === apply_ack, "CLOSING_APPLY",
            $sformatf("req %b ack %b pending %b", apply_req, apply_ack, u_ring.apply_pending));
    end

    check(unknown_seen == "", "X", unknown_seen);
    report();
    $finish;
  end

  // TRACE
  always @(ring_port or rst_n or u_ring.ring_reset or ring_clearing or apply_req or apply_ack or u_settings.request_sync or
           u_settings.follow_ring or rst_q or u_ring.apply_pending)
    if (trace)
      $display("%10.3f port %b rst_n %b ring_reset %b clearing %b req %b ack %b request_sync %b follow %b rst_q %b pending %b",
               $realtime, ring_port, rst_n, u_ring.ring_reset, ring_clearing, apply_req, apply_ack, u_settings.request_sync,
               u_settings.follow_ring, rst_q, u_ring.apply_pending);

endmodule
