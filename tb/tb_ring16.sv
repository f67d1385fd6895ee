`timescale 1ns/1ps
module tb_ring16;
  import rxcorr_model_pkg::*;

  localparam int       SLICES = 16;
  localparam real      RING_PERIOD = 10.0;
  localparam real      RING_OFFSET = 3.217;
  localparam real      RESET_SETTLE = 300.0;
  localparam real      STATUS_WAIT = 60.0;
  localparam real      APPLY_TO_FIRE = 220.0;
  localparam real      INSIDE_WINDOW = 20.0;
  localparam real      SLOT_TOLERANCE = 0.25;
  localparam real      WATCHDOG_NS = 2.0e5;
  localparam int       ERROR_LIMIT = 30;
  localparam int       LINE_SPACING = 128;        // samples between the firings of a timed line
  localparam int       DRAIN_SAMPLES = 180;
  localparam bit [7:0] FILLER = 8'hff;

  // CLOCKS
  real     period_f;
  real     period_q;
  real     high_f;
  real     low_f;
  logic    clk_f;
  logic    clk_ring;
  longint  cycle;
  realtime edge_time;
  realtime ring_edge_time;

  // Both clock phases are rounded to whole picoseconds, so that time_of() stays exact.
  initial begin
    period_f = 0.888889;
    void'($value$plusargs("period_ns=%f", period_f));
    high_f = real'($rtoi(period_f * 500.0 + 0.5)) / 1000.0;
    low_f = real'($rtoi(period_f * 1000.0 + 0.5)) / 1000.0 - high_f;
    period_f = high_f + low_f;
    period_q = 4.0 * period_f;
    clk_f = 0;
    forever begin
      #(low_f) clk_f = 1;
      #(high_f) clk_f = 0;
    end
  end

  initial begin
    clk_ring = 0;
    #(RING_OFFSET);
    forever begin
      clk_ring = 1;
      #(RING_PERIOD / 2.0);
      clk_ring = 0;
      #(RING_PERIOD / 2.0);
    end
  end

  initial begin
    cycle = 0;
    edge_time = 0;
    ring_edge_time = 0;
  end

  always @(posedge clk_f) begin
    cycle = cycle + 1;
    edge_time = $realtime;
  end

  always @(posedge clk_ring)
    ring_edge_time = $realtime;

  // SIXTEEN SLICES
  logic        div_sync;
  logic        rst_n;
  logic        ring_rst_n;
  logic [95:0] adc_data;
  logic        adc_valid;
  logic        fire_start;
  logic        fire_second;
  logic [7:0]  host_data;
  logic        host_valid;

  wire  [7:0]  ring_data [SLICES + 1];          // ring_data[i] enters slice i
  wire         ring_valid [SLICES + 1];
  wire         env_valid [SLICES];
  wire         env_first [SLICES];
  wire  [2:0]  env_beam [SLICES];
  wire  [15:0] env_data [SLICES];
  wire  [7:0]  scan_out [SLICES];

  assign ring_data[0] = host_data;
  assign ring_valid[0] = host_valid;

  for (genvar i = 0; i < SLICES; i++) begin : g_slice
    rxcorr u_slice (
      .clk_f          (clk_f),
      .clk_ring       (clk_ring),
      .div_sync       (div_sync),
      .rst_n          (rst_n),
      .test_mode      (1'b0),
      .scan_en        (1'b0),
      .scan_in        (8'd0),
      .scan_out       (scan_out[i]),
      .adc_data       (adc_data),
      .adc_valid      (adc_valid),
      .fire_start     (fire_start),
      .fire_second    (fire_second),
      .ring_in_data   (ring_data[i]),
      .ring_in_valid  (ring_valid[i]),
      .ring_out_data  (ring_data[i + 1]),
      .ring_out_valid (ring_valid[i + 1]),
      .ring_rst_n     (ring_rst_n),
      .env_valid      (env_valid[i]),
      .env_first      (env_first[i]),
      .env_beam       (env_beam[i]),
      .env_data       (env_data[i])
    );
  end

  // RESULTS
  int     errors;
  bit     finishing;
  int     frames_checked;
  longint bytes_checked;
  int     registers_checked;
  int     words_checked;
  real    apply_budget;
  real    inside_window;
  string  outcomes [$];

  function automatic void fail(string message);
    errors++;
    $display("%0.1f ns ERROR %s", $realtime, message);
    if (errors >= ERROR_LIMIT)
      finish_run();
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns %s", $realtime, message);
  endfunction

  function automatic void finish_run();
    if (finishing)
      return;
    finishing = 1;
    $display("SUMMARY ring of %0d slices", SLICES);
    $display("SUMMARY %0d frames returned and checked at the ring's end", frames_checked);
    $display("SUMMARY %0d bytes checked at slice outputs", bytes_checked);
    $display("SUMMARY %0d register reads checked", registers_checked);
    $display("SUMMARY %0d envelope words checked", words_checked);
    foreach (outcomes[i])
      $display("SUMMARY %s", outcomes[i]);
    $display("SUMMARY %0d errors", errors);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "ring of sixteen: %0d errors", errors);
    end
  endfunction

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog expired");
    finish_run();
  end

  // CORE TIMING
  bit        q_known;
  longint    q_ref;
  longint    release_cycle;
  longint    rst_rise_cycle;
  bit        core_running;
  bit        adc_on;
  longint    adc_next;
  bit [31:0] noise;

  function automatic int phase_of(longint at);
    return int'(((at - q_ref) % 4 + 4) % 4);
  endfunction

  function automatic realtime time_of(longint at);
    return edge_time + real'(at - cycle) * period_f;
  endfunction

  function automatic bit [31:0] next_noise();
    noise ^= noise << 13;
    noise ^= noise >> 17;
    noise ^= noise << 5;
    return noise;
  endfunction

  // Eight channels of +/-256, small enough that no shift saturates and large enough that every
  // setting changes the envelope.
  function automatic bit [95:0] adc_word();
    bit [95:0] word;
    for (int c = 0; c < 8; c++)
      word[12 * c +: 12] = 12'($signed(9'(next_noise())));
    return word;
  endfunction

  // REFERENCE MODELS
  // model follows a core that loads the apply at the first firing after the header; late_model,
  // copied from it when the header is sent, one that loads it at the firing after that.
  rxcorr_model   model;
  rxcorr_model   late_model;
  rxc_settings_t staging;
  bit            offer;
  bit            late_offer;
  int            late_from;
  bit            fire_plan [int];
  realtime       fire_time [int];
  bit            recording;
  rxc_envelope_t expected [$];
  rxc_envelope_t expected_late [$];
  rxc_envelope_t seen [SLICES][$];

  function automatic void launch_q();
    bit        valid;
    bit        fire;
    bit        second;
    bit [95:0] data;
    int        index;

    if (!core_running && cycle == release_cycle) begin
      core_running = 1;
      model.core_reset();
    end

    valid = adc_on && cycle >= adc_next;
    data = adc_word();
    fire = 0;
    second = next_noise() % 2 == 1;
    index = model.samples;
    if (valid) begin
      adc_next = cycle + 16;
      if (core_running && fire_plan.exists(index)) begin
        fire = 1;
        second = fire_plan[index];
      end
    end
    adc_valid = valid;
    adc_data = data;
    fire_start = fire;
    fire_second = second;
    if (!core_running)
      return;

    model.q_cycle(valid, data, fire, second, offer, staging);
    if (fire) begin
      fire_time[index] = time_of(cycle + 4);
      if (!model.fired)
        fail($sformatf("bench: planned firing at sample %0d was refused", index));
    end
    if (model.loaded)
      offer = 0;
    if (late_model != null) begin
      late_model.q_cycle(valid, data, fire, second, late_offer, staging);
      if (late_model.loaded)
        late_offer = 0;
      if (fire && index == late_from)
        late_offer = 1;
    end

    while (model.out_q.size() != 0) begin
      if (recording)
        expected.push_back(model.out_q[0]);
      void'(model.out_q.pop_front());
    end
    while (late_model != null && late_model.out_q.size() != 0) begin
      if (recording)
        expected_late.push_back(late_model.out_q[0]);
      void'(late_model.out_q.pop_front());
    end
  endfunction

  function automatic void sample_q();
    rxc_envelope_t word;
    for (int i = 0; i < SLICES; i++) begin
      if (env_valid[i] === 1'b0)
        continue;
      if (!recording) begin
        fail($sformatf("slice %0d: env_valid %b outside a timed line", i, env_valid[i]));
        continue;
      end
      word.beam = int'(env_beam[i]);
      word.first = env_first[i];
      word.value = int'(env_data[i]);
      seen[i].push_back(word);
    end
  endfunction

  always @(negedge clk_f)
    if (q_known && core_running && !finishing) begin
      if (phase_of(cycle) == 3)
        sample_q();
    end

  always @(negedge clk_f)
    if (q_known && !finishing && model != null && phase_of(cycle) == 0)
      launch_q();

  // RING MONITOR
  // At each falling ring edge every slice's output must be the byte that the slice took on the
  // rising edge before, with the header's hop one lower and, in the slice that a read is for,
  // the third byte replaced.
  int         monitor_state;                    // 0 off, 1 priming, 2 checking
  logic [7:0] held_data [SLICES];
  bit         held_valid [SLICES];
  bit         before_valid [SLICES];
  int         position [SLICES];
  bit [7:0]   frame_header [SLICES];
  int         frame_number [SLICES];
  bit         end_valid;
  int         end_frame;
  int         frames_sent;
  int         frames_done;
  bit [7:0]   sent [int][$];
  rxc_frame_status frame_status [SLICES];
  logic [7:0] returned [int][$];
  realtime    header_take [int];                // the edge on which slice 0 took each header
  int         taken_by [int];                   // the slice that put its value into a read's third byte

  function automatic bit takes(bit [7:0] header);
    return header[7] || header[3:0] == 0;
  endfunction

  function automatic void judge_byte(int slice);
    bit [7:0]   header;
    logic [7:0] expect_byte;
    int         frame;
    header = frame_header[slice];
    frame = frame_number[slice];
    expect_byte = held_data[slice];
    if (position[slice] == 0) begin
      expect_byte = {header[7:4], header[3:0] - 4'd1};
      if (slice == 0)
        header_take[frame] = ring_edge_time;
    end else if (position[slice] == 2 && header[6:5] == 2'd1 && takes(header) && !header[7]) begin
      if (taken_by.exists(frame))
        fail($sformatf("frame %0d: read taken by slice %0d and again by slice %0d", frame,
                       taken_by[frame], slice));
      taken_by[frame] = slice;
      bytes_checked++;
      return;
    end
    if (ring_data[slice + 1] !== expect_byte)
      fail($sformatf("slice %0d: byte %0d of frame %0d (header %02h) went in as %02h, came out as %02h, expected %02h",
                     slice, position[slice], frame, header, held_data[slice], ring_data[slice + 1],
                     expect_byte));
    bytes_checked++;
  endfunction

  function automatic void check_returned(int frame);
    bit [7:0]   bytes [$];
    logic [7:0] back [$];
    bytes = sent[frame];
    back = returned[frame];
    frames_done++;
    frames_checked++;
    if (back.size() != bytes.size()) begin
      fail($sformatf("frame %0d: %0d bytes sent, %0d returned", frame, bytes.size(), back.size()));
      return;
    end
    // Sixteen decrements bring the hop back to its value at the first slice.
    if (back[0] !== bytes[0])
      fail($sformatf("frame %0d: header %02h returned as %02h", frame, bytes[0], back[0]));
    for (int i = 1; i < bytes.size(); i++)
      if (!(i == 2 && taken_by.exists(frame)) && back[i] !== bytes[i])
        fail($sformatf("frame %0d: byte %0d %02h returned as %02h", frame, i, bytes[i], back[i]));
  endfunction

  function automatic void ring_monitor();
    for (int i = 0; i < SLICES; i++) begin
      if (monitor_state == 2) begin
        if (ring_valid[i + 1] !== held_valid[i])
          fail($sformatf("slice %0d: ring_out_valid %b one cycle after ring_in_valid %b", i,
                         ring_valid[i + 1], held_valid[i]));
        else if (held_valid[i]) begin
          if (!before_valid[i]) begin
            position[i] = 0;
            frame_header[i] = held_data[i];
            frame_number[i]++;
          end else
            position[i]++;
          judge_byte(i);
        end
      end
      frame_status[i].ring_edge(0, 0, held_valid[i], held_data[i]);
      before_valid[i] = held_valid[i];
      held_valid[i] = ring_valid[i] === 1'b1;
      held_data[i] = ring_data[i];
    end

    if (monitor_state == 2) begin
      if (ring_valid[SLICES] === 1'b1) begin
        if (!end_valid) begin
          end_frame++;
          returned[end_frame].delete();
        end
        returned[end_frame].push_back(ring_data[SLICES]);
      end else if (end_valid)
        check_returned(end_frame);
      end_valid = ring_valid[SLICES] === 1'b1;
    end
    monitor_state = 2;
  endfunction

  always @(negedge clk_ring)
    if (monitor_state != 0 && !finishing)
      ring_monitor();

  // Starts the monitor on a ring with no frame in flight, just after a ring reset.
  task automatic monitor_start();
    foreach (held_valid[i]) begin
      held_valid[i] = 0;
      before_valid[i] = 0;
      frame_number[i] = frames_sent - 1;
      frame_status[i] = new();
    end
    end_valid = 0;
    end_frame = frames_sent - 1;
    frames_done = frames_sent;
    monitor_state = 1;
  endtask

  // RING FRAMES
  bit apply_open;                               // an apply that some slice may not have loaded

  task automatic send_frame(input bit [7:0] bytes [$], output int frame);
    frame = frames_sent;
    sent[frame] = bytes;
    frames_sent++;
    foreach (bytes[i]) begin
      @(posedge clk_ring);
      #1;
      host_valid = 1;
      host_data = bytes[i];
    end
    @(posedge clk_ring);
    #1;
    host_valid = 0;
    host_data = 8'(next_noise());
  endtask

  task automatic wait_returned(int frame);
    int guard;
    guard = 0;
    while (frames_done <= frame && guard < 64) begin
      @(negedge clk_ring);
      #1;
      guard++;
    end
    if (frames_done <= frame)
      fail($sformatf("frame %0d never left the last slice", frame));
  endtask

  function automatic bit [7:0] header_of(int op, int hop, bit broadcast, bit reserved = 0);
    return {broadcast, 2'(op), reserved, 4'(hop)};
  endfunction

  task automatic write_frame(int address, bit [7:0] value, int hop, bit broadcast,
                             bit reserved = 0);
    int frame;
    if (apply_open)
      fail("bench: write sent while an apply may be pending");
    send_frame('{header_of(0, hop, broadcast, reserved), 8'(address), value}, frame);
  endtask

  // A write for every slice, kept in the staging set that the models load.
  task automatic broadcast_write(int address, bit [7:0] value);
    int entry;
    write_frame(address, value, 0, 1);
    if (address < 128) begin
      entry = address / 2;
      if (address % 2 == 0)
        staging.delay[entry][7:0] = value;
      else
        staging.delay[entry][8] = value[0];
    end else if (address == 'h80)
      staging.weights = value[3:0];
    else if (address == 'h81)
      staging.shift = value[2:0];
  endtask

  // One read for each slice, sent back to back; each must be taken by its own slice.
  task automatic read_all(int address, output logic [7:0] values [SLICES]);
    int frame [SLICES];
    for (int k = 0; k < SLICES; k++)
      send_frame('{header_of(1, k, 0), 8'(address), FILLER}, frame[k]);
    wait_returned(frame[SLICES - 1]);
    for (int k = 0; k < SLICES; k++) begin
      values[k] = returned.exists(frame[k]) && returned[frame[k]].size() > 2
                  ? returned[frame[k]][2] : FILLER;
      if (!taken_by.exists(frame[k]))
        fail($sformatf("read of %02h for slice %0d was taken by no slice", address, k));
      else if (taken_by[frame[k]] != k)
        fail($sformatf("read of %02h for slice %0d was taken by slice %0d", address, k,
                       taken_by[frame[k]]));
    end
  endtask

  task automatic expect_all(int address, bit [7:0] value, bit [7:0] mask = 8'hff);
    logic [7:0] values [SLICES];
    read_all(address, values);
    for (int k = 0; k < SLICES; k++) begin
      registers_checked++;
      if ((values[k] & mask) !== (value & mask))
        fail($sformatf("slice %0d: register %02h reads %02h, expected %02h (mask %02h)", k,
                       address, values[k], value, mask));
    end
  endtask

  // RESETS
  task automatic core_reset_low(int low_cycles);
    @(negedge clk_f);
    rst_n = 0;
    core_running = 0;
    release_cycle = -1;
    repeat (low_cycles) @(negedge clk_f);
    rst_n = 1;
    rst_rise_cycle = cycle;
  endtask

  // clk_q rises two clk_f edges after the edge that registers div_sync, and the core leaves
  // reset 30 edges after it, on a clk_q edge.
  task automatic pulse_div_sync(int after_rise);
    longint registered;
    @(negedge clk_f);
    while (cycle + 1 < rst_rise_cycle + longint'(after_rise))
      @(negedge clk_f);
    div_sync = 1;
    registered = cycle + 1;
    @(negedge clk_f);
    div_sync = 0;
    q_ref = registered + 2;
    q_known = 1;
    release_cycle = registered + 30;
    adc_next = release_cycle;
  endtask

  task automatic ring_release();
    @(posedge clk_ring);
    #1;
    ring_rst_n = 1;
    repeat (2) @(posedge clk_ring);
    monitor_start();
    repeat (2) @(posedge clk_ring);
  endtask

  // The apply toggles are unknown until clk_q runs, so the ring reset is held across the core's
  // release, as in the single-slice bench, and the core side settles them.
  task automatic power_up();
    logic [7:0] values [SLICES];
    rst_n = 0;
    ring_rst_n = 0;
    div_sync = 0;
    adc_valid = 0;
    adc_data = 0;
    fire_start = 0;
    fire_second = 0;
    host_valid = 0;
    host_data = 0;
    repeat (12) @(posedge clk_ring);
    ring_release();

    read_all('hc2, values);
    model = new(int'(values[0]));
    note($sformatf("BEAMS %0d", values[0]));
    for (int k = 0; k < SLICES; k++) begin
      registers_checked++;
      if ($isunknown(values[k]) || values[k] < 6 || values[k] > 8 || values[k] != values[0])
        fail($sformatf("slice %0d: BEAMS reads %0d, slice 0 %0d", k, values[k], values[0]));
    end
    // Before the first div_sync the divided clocks are unknown in a four-state run, and so are
    // the core flags, which they reset. Only core_in_reset is judged.
    expect_all('hc1, 8'h20, 8'h20);

    @(posedge clk_ring);
    #1;
    monitor_state = 0;
    ring_rst_n = 0;
    core_reset_low(8);
    pulse_div_sync(5);
    adc_on = 1;
    while (!core_running)
      @(negedge clk_f);
    #(RESET_SETTLE);
    ring_release();
    expect_all('hc0, 8'h00);
    expect_all('hc1, 8'h00);
  endtask

  // HOP COUNTS, BROADCASTS AND READS
  function automatic bit [7:0] broadcast_value(int h);
    return 8'h30 + 8'(h);
  endfunction

  function automatic bit [7:0] hop_value(int h);
    return 8'ha0 + 8'(h);
  endfunction

  task automatic test_ring();
    int frame;

    // broadcast writes, read back from every slice
    for (int h = 0; h < SLICES; h++)
      write_frame(2 * h, broadcast_value(h), h, 1);
    for (int h = 0; h < SLICES; h++)
      expect_all(2 * h, broadcast_value(h));

    // one write per hop; only slice h may take it
    for (int h = 0; h < SLICES; h++)
      write_frame(2 * h, hop_value(h), h, 0, h % 2 == 1);
    for (int h = 0; h < SLICES; h++)
      expect_hop(h);

    // a broadcast read and a frame of op none change nothing
    send_frame('{header_of(1, 0, 1), 8'h04, FILLER}, frame);
    wait_returned(frame);
    if (taken_by.exists(frame))
      fail($sformatf("broadcast read was taken by slice %0d", taken_by[frame]));
    send_frame('{header_of(3, 2, 0), 8'h04, 8'h12, 8'h34}, frame);
    wait_returned(frame);
    expect_hop(2);
  endtask

  // Register 2h holds the hop write in slice h and the broadcast write everywhere else.
  task automatic expect_hop(int h);
    logic [7:0] values [SLICES];
    read_all(2 * h, values);
    for (int k = 0; k < SLICES; k++) begin
      registers_checked++;
      if (values[k] !== (k == h ? hop_value(h) : broadcast_value(h)))
        fail($sformatf("slice %0d: register %02h reads %02h after a write with hop %0d", k, 2 * h,
                       values[k], h));
    end
  endtask

  // FRAME STATUS
  // Register 0xC3 of every slice against the flags that the case expects and against the slice's
  // own model. The reads follow the last frame after one idle cycle.
  bit cut_seen [SLICES];

  task automatic expect_frame_cut(string name, bit cut [SLICES]);
    logic [7:0] values [SLICES];
    bit [7:0]   wanted;
    read_all(STATUS_ADDRESS, values);
    for (int k = 0; k < SLICES; k++) begin
      registers_checked++;
      cut_seen[k] = values[k][0] === 1'b1;
      wanted = {LAYOUT_REVISION, 3'd0, cut[k]};
      if (frame_status[k].value() != wanted || frame_status[k].mask() != 8'hff)
        fail($sformatf("bench: %s: the model of slice %0d gives C3 %02h, the case %02h", name, k,
                       frame_status[k].value(), wanted));
      if (values[k] !== wanted)
        fail($sformatf("%s: slice %0d register C3 reads %02h, expected %02h", name, k, values[k],
                       wanted));
    end
  endtask

  task automatic ring_reset();
    @(posedge clk_ring);
    #1;
    monitor_state = 0;
    ring_rst_n = 0;
    repeat (8) @(posedge clk_ring);
    ring_release();
  endtask

  // Cut frames with hops and broadcasts: a write or a read that is not a broadcast sets frame_cut
  // in the slice that it is for alone, and a cut broadcast write sets it in every slice.
  task automatic test_frame_cut();
    bit cut [SLICES];
    int frame;
    foreach (cut[k])
      cut[k] = 0;
    expect_frame_cut("whole frames", cut);

    send_frame('{header_of(0, 5, 0), 8'h0a}, frame);
    cut[5] = 1;
    expect_frame_cut("write for slice 5 cut after its address", cut);
    send_frame('{header_of(1, 9, 0)}, frame);
    cut[9] = 1;
    expect_frame_cut("read for slice 9 cut after its header", cut);

    send_frame('{header_of(1, 0, 1)}, frame);
    send_frame('{header_of(1, 3, 1), STATUS_ADDRESS}, frame);
    send_frame('{header_of(3, 0, 1), 8'h0a}, frame);
    expect_frame_cut("broadcast reads and a broadcast none cut", cut);

    send_frame('{header_of(0, 2, 1), 8'h0a}, frame);
    foreach (cut[k])
      cut[k] = 1;
    expect_frame_cut("broadcast write cut after its address", cut);

    ring_reset();
    foreach (cut[k])
      cut[k] = 0;
    expect_frame_cut("ring reset", cut);
    send_frame('{header_of(0, 0, 1)}, frame);
    foreach (cut[k])
      cut[k] = 1;
    expect_frame_cut("broadcast write cut after its header", cut);
    outcomes.push_back($sformatf("cut broadcast write: frame_cut set in slices%s; clear in slices%s",
                                 slice_list(cut_seen, 1), slice_list(cut_seen, 0)));
  endtask

  // SETTINGS
  function automatic rxc_settings_t settings_set(int variant);
    rxc_settings_t settings;
    settings.weights = 4'(5 * variant + 3);
    settings.shift = 3'(2 + variant % 3);
    for (int e = 0; e < 64; e++)
      settings.delay[e] = 9'((29 * e + 61 * variant + 7 * (e / 8) * (e % 8)) % 200);
    return settings;
  endfunction

  task automatic write_set(rxc_settings_t settings);
    for (int e = 0; e < 8 * model.beams; e++) begin
      broadcast_write(2 * e, settings.delay[e][7:0]);
      broadcast_write(2 * e + 1, {7'd0, settings.delay[e][8]});
    end
    broadcast_write('h80, {4'd0, settings.weights});
    broadcast_write('h81, {5'd0, settings.shift});
  endtask

  // Beam 1, the weights and the shift: every beam's envelope changes.
  task automatic write_small_set(rxc_settings_t settings);
    for (int e = 8; e < 16; e++) begin
      broadcast_write(2 * e, settings.delay[e][7:0]);
      broadcast_write(2 * e + 1, {7'd0, settings.delay[e][8]});
    end
    broadcast_write('h80, {4'd0, settings.weights});
    broadcast_write('h81, {5'd0, settings.shift});
  endtask

  task automatic wait_sample(int index);
    while (model.samples < index)
      @(negedge clk_f);
  endtask

  task automatic wait_until(realtime moment);
    if ($realtime < moment)
      #(moment - $realtime);
  endtask

  // The first set, applied long before a firing that every slice loads.
  task automatic load_first_set();
    int frame;
    int index;
    write_set(settings_set(0));
    send_frame('{header_of(2, 0, 1)}, frame);
    apply_open = 1;
    offer = 1;
    #(RESET_SETTLE);
    index = model.samples + 2;
    fire_plan[index] = 0;
    wait_sample(index + 1);
    if (offer)
      fail("bench: the first firing did not load the first set");
    wait_until(fire_time[index] + STATUS_WAIT);
    expect_all('hc0, 8'h00);
    apply_open = 0;
  endtask

  // TIMED APPLY
  // Waits for a ring edge from which a broadcast apply header reaches slice 0 a given time before
  // the clk_q edge that samples an accepted adc_valid, sends it, and plans the A firing there.
  task automatic apply_at(real lead, output int index, output realtime take);
    longint  launch;
    int      step;
    int      frame;
    bit      found;
    found = 0;
    for (int tries = 0; tries < 200 && !found; tries++) begin
      @(posedge clk_ring);
      #1;
      take = ring_edge_time + 2.0 * RING_PERIOD;
      launch = adc_next;
      step = 0;
      while (time_of(launch + 16 * step + 4) < take + lead)
        step++;
      if (time_of(launch + 16 * step + 4) < take + lead + SLOT_TOLERANCE
          && (model.last_fire == NO_FIRE || model.samples + step >= model.last_fire + 64)) begin
        found = 1;
        index = model.samples + step;
      end
    end
    if (!found) begin
      fail($sformatf("bench: no firing slot %0.1f ns after an apply", lead));
      return;
    end
    fire_plan[index] = 0;
    late_model = new model;
    late_offer = 0;
    late_from = index;
    offer = 1;
    apply_open = 1;
    send_frame('{header_of(2, 0, 1)}, frame);
    wait_sample(index + 1);
    if (!header_take.exists(frame) || header_take[frame] - take > 0.001
        || take - header_take[frame] > 0.001)
      fail($sformatf("bench: apply header not taken by slice 0 at %0.3f ns", take));
  endtask

  function automatic bit same_word(rxc_envelope_t word, rxc_envelope_t model_word);
    return word.beam == model_word.beam && word.first == model_word.first
           && (!model_word.known || word.value == model_word.value);
  endfunction

  function automatic int mismatches(int slice, bit late);
    int count;
    int size;
    size = late ? expected_late.size() : expected.size();
    count = seen[slice].size() > size ? seen[slice].size() - size : size - seen[slice].size();
    for (int n = 0; n < seen[slice].size() && n < size; n++)
      if (!same_word(seen[slice][n], late ? expected_late[n] : expected[n]))
        count++;
    return count;
  endfunction

  // A line of an A firing with the given apply lead, a B firing and an A firing that ends the B
  // window at depth 63. Returns which slices loaded at the A firing and which at the B firing.
  task automatic timed_line(string name, real lead, int variant, output int index,
                            output realtime take, output bit early [SLICES]);
    logic [7:0] pending [SLICES];
    logic [7:0] after [SLICES];
    logic [7:0] status [SLICES];
    bit         late [SLICES];
    int         differ;
    int         known;
    int         wrong;
    realtime    measured;

    write_small_set(settings_set(variant));
    wait_sample(model.last_fire + 80);
    foreach (seen[i])
      seen[i].delete();
    expected.delete();
    expected_late.delete();
    recording = 1;
    apply_at(lead, index, take);
    fire_plan[index + LINE_SPACING] = 1;
    fire_plan[index + 2 * LINE_SPACING] = 0;
    measured = fire_time[index] - take;
    note($sformatf("%s: apply header taken by slice 0 %0.3f ns before the A firing", name,
                   measured));
    $display("FIGURE %s_apply_to_fire_ns %0.3f", name, measured);

    // apply_pending is settled 47.1 ns after the loading edge
    wait_until(fire_time[index] + STATUS_WAIT);
    read_all('hc0, pending);
    wait_sample(index + LINE_SPACING + 1);
    wait_until(fire_time[index + LINE_SPACING] + STATUS_WAIT);
    read_all('hc0, after);
    read_all('hc1, status);
    apply_open = 0;
    for (int k = 0; k < SLICES; k++) begin
      registers_checked += 3;
      early[k] = pending[k] === 8'h00;
      late[k] = status[k] === 8'h10;
      if ((pending[k] & 8'hfe) !== 8'h00)
        fail($sformatf("%s: slice %0d register C0 reads %02h after the A firing", name, k,
                       pending[k]));
      if (after[k] !== 8'h00)
        fail($sformatf("%s: slice %0d register C0 reads %02h after the B firing", name, k,
                       after[k]));
      if ((status[k] & 8'hef) !== 8'h00)
        fail($sformatf("%s: slice %0d register C1 reads %02h", name, k, status[k]));
      if (early[k] == late[k])
        fail($sformatf("%s: slice %0d loaded at %s (C0 %02h after A, C1 %02h after B)", name, k,
                       early[k] ? "both firings" : "neither firing", pending[k], status[k]));
    end

    // envelope of the B firing, in every slice, against the model of its loading firing
    wait_sample(index + 2 * LINE_SPACING + DRAIN_SAMPLES);
    recording = 0;
    differ = 0;
    known = 0;
    for (int n = 0; n < expected.size() && n < expected_late.size(); n++) begin
      if (expected[n].known && expected_late[n].known) begin
        known++;
        if (expected[n].value != expected_late[n].value)
          differ++;
      end
    end
    if (expected.size() != 64 * model.beams || differ == 0)
      fail($sformatf("bench: %0d words expected, %0d of %0d known differ between the firings", 
                     expected.size(), differ, known));
    for (int k = 0; k < SLICES; k++) begin
      wrong = mismatches(k, !early[k]);
      words_checked += seen[k].size();
      if (wrong != 0)
        fail($sformatf("%s: slice %0d gave %0d words, %0d unlike the set loaded at the %s firing",
                       name, k, seen[k].size(), wrong, early[k] ? "A" : "B"));
    end
    late_model = null;
  endtask

  function automatic string slice_list(bit marks [SLICES], bit value);
    string text;
    text = "";
    for (int k = 0; k < SLICES; k++)
      if (marks[k] == value)
        text = {text, $sformatf(" %0d", k)};
    return text == "" ? " none" : text;
  endfunction

  // Every slice must load an apply sent the least apply-to-fire time before the firing.
  task automatic test_apply_budget();
    bit      early [SLICES];
    int      index;
    realtime take;
    timed_line("budget", apply_budget, 1, index, take, early);
    for (int k = 0; k < SLICES; k++)
      if (!early[k])
        fail($sformatf("budget: slice %0d did not load at the A firing %0.1f ns after the apply",
                       k, apply_budget));
    outcomes.push_back($sformatf("apply %0.0f ns ahead: loaded at the A firing:%s; at the B firing:%s",
                                 apply_budget, slice_list(early, 1), slice_list(early, 0)));
  endtask

  // A firing inside the window. A slice that took the header a clk_q period or more after the
  // edge that sampled fire_start cannot load there; one that took it three clk_q periods or more
  // before must. The rest may go either way, but no slice loads ahead of one nearer slice 0.
  task automatic test_inside_window();
    bit      early [SLICES];
    int      index;
    realtime take;
    realtime sampled;
    int      far;
    timed_line("inside", inside_window, 2, index, take, early);
    sampled = fire_time[index];
    far = 0;
    for (int k = 0; k < SLICES; k++) begin
      if (take + k * RING_PERIOD >= sampled + period_q) begin
        far++;
        if (early[k])
          fail($sformatf("inside: slice %0d took the header %0.1f ns after the firing and loaded at it",
                         k, take + k * RING_PERIOD - sampled));
      end
      if (take + k * RING_PERIOD <= sampled - 3.0 * period_q && !early[k])
        fail($sformatf("inside: slice %0d took the header %0.1f ns before the firing and did not load at it",
                       k, sampled - take - k * RING_PERIOD));
      if (k > 0 && early[k] && !early[k - 1])
        fail($sformatf("inside: slice %0d loaded at the A firing, slice %0d before it did not", k,
                       k - 1));
    end
    if (far == 0)
      fail("bench: no slice took the header after the firing");
    outcomes.push_back($sformatf("apply %0.0f ns ahead: loaded at the A firing:%s; at the B firing, with apply_on_second:%s",
                                 inside_window, slice_list(early, 1), slice_list(early, 0)));
  endtask

  // SEQUENCE
  initial begin
    errors = 0;
    finishing = 0;
    frames_checked = 0;
    bytes_checked = 0;
    registers_checked = 0;
    words_checked = 0;
    q_known = 0;
    q_ref = 0;
    release_cycle = -1;
    rst_rise_cycle = 0;
    core_running = 0;
    adc_on = 0;
    adc_next = 0;
    noise = 32'h6c07_8965;
    model = null;
    late_model = null;
    staging = rxc_reset_settings();
    offer = 0;
    late_offer = 0;
    late_from = -1;
    recording = 0;
    monitor_state = 0;
    frames_sent = 0;
    frames_done = 0;
    apply_open = 0;
    apply_budget = APPLY_TO_FIRE;
    void'($value$plusargs("apply_ns=%f", apply_budget));
    inside_window = INSIDE_WINDOW;
    void'($value$plusargs("inside_ns=%f", inside_window));
    note($sformatf("clk_f period %0.6f ns, apply budget %0.1f ns", period_f, apply_budget));

    power_up();
    test_ring();
    load_first_set();
    test_apply_budget();
    test_inside_window();
    test_frame_cut();
    finish_run();
  end

endmodule
