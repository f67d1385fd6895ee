`timescale 1ns/1ps
module tb_rxcorr;
  import rxcorr_model_pkg::*;
  import rxcorr_stimulus_pkg::*;

  localparam real    RING_PERIOD = 10.0;
  localparam real    RING_OFFSET = 3.217;
  localparam int     MISS_CYCLES = 2048;
  localparam int     LATENCY_LIMIT = 400;
  localparam int     WARMUP = 256;
  localparam int     ERROR_LIMIT = 20;
  localparam real    APPLY_TO_FIRE = 220.0;
  localparam real    RESET_SETTLE = 300.0;
  localparam real    WATCHDOG_NS = 2.0e6;
  localparam int     TIMED_START = 40;
  localparam int     TIMED_DEPTH = 55;

  // CLOCKS
  real     period_f;
  real     period_q;
  real     high_f;
  real     low_f;
  logic    clk_f;
  logic    clk_ring;
  logic    test_mode;
  logic    ring_clock;                          // the clock that the slice's ring runs on
  longint  cycle;
  realtime edge_time;
  int      ring_cycle;

  initial begin
    period_f = 0.888889;
    void'($value$plusargs("period_ns=%f", period_f));
    // Test mode keeps the shift clock's 10 ns whatever +period_ns says.
    if ($test$plusargs("test=testmode"))
      period_f = 10.0;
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

  // The ring clock starts at an offset that no multiple of the clk_f period meets. In test mode
  // the ring runs on clk_f and the port is held low, so a ring still clocked from it would stop.
  initial begin
    clk_ring = 0;
    #(RING_OFFSET);
    while (!test_mode) begin
      clk_ring = 1;
      #(RING_PERIOD / 2.0);
      clk_ring = 0;
      #(RING_PERIOD / 2.0);
    end
  end

  initial begin
    cycle = 0;
    ring_cycle = 0;
    edge_time = 0;
  end

  always @(posedge clk_f) begin
    cycle = cycle + 1;
    edge_time = $realtime;
  end

  assign ring_clock = test_mode ? clk_f : clk_ring;

  always @(posedge ring_clock)
    ring_cycle = ring_cycle + 1;

  // DEVICE UNDER TEST
  logic        div_sync;
  logic        rst_n;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic [95:0] adc_data;
  logic        adc_valid;
  logic        fire_start;
  logic        fire_second;
  logic [7:0]  ring_in_data;
  logic        ring_in_valid;
  logic [7:0]  ring_out_data;
  logic        ring_out_valid;
  logic        ring_rst_n;
  logic        env_valid;
  logic        env_first;
  logic [2:0]  env_beam;
  logic [15:0] env_data;

  rxcorr dut (
    .clk_f          (clk_f),
    .clk_ring       (clk_ring),
    .div_sync       (div_sync),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .adc_data       (adc_data),
    .adc_valid      (adc_valid),
    .fire_start     (fire_start),
    .fire_second    (fire_second),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_rst_n     (ring_rst_n),
    .env_valid      (env_valid),
    .env_first      (env_first),
    .env_beam       (env_beam),
    .env_data       (env_data)
  );

  // RESULTS
  string test_name;
  bit    run_started = 0;
  int    sync_offset;
  int    errors;
  int    latency_count;
  int    latency_value;
  int    rate_min;
  bit    finishing;

  function automatic void report_error(string message);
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

    // Counted here rather than through report_error, which calls this function. Test mode gives
    // no envelope stream, so it has no latency to measure.
    if (latency_count != 0)
      $display("FIGURE excess_latency_f %0d", latency_value);
    else if (!test_mode) begin
      errors++;
      note("ERROR no latency was measured");
    end
    if (rate_min >= 0)
      $display("FIGURE envelope_rate_pct %0d", rate_min);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    #(WATCHDOG_NS);
    report_error("watchdog expired");
    finish_run();
  end

  // CORE STATE AS SEEN FROM THE PORTS
  rxcorr_model model;
  rxcorr_model alternative;                     // kept-set outcome, until the envelope tells
  echo_source  source;
  int          beams;
  bit          q_known;
  longint      q_ref;
  bit          core_running;
  longint      release_cycle;
  longint      rst_rise_cycle;
  longint      drop_cycle;
  bit          check_on;
  bit          sync_slip;

  function automatic int phase_of(longint at);
    return int'(((at - q_ref) % 4 + 4) % 4);
  endfunction

  function automatic realtime time_of(longint at);
    return edge_time + real'(at - cycle) * period_f;
  endfunction

  // STIMULUS PLAN
  typedef struct {
    bit second;
    bit scene;
    int start [8];
    int amplitude [8];
    bit timed;
  } firing_t;

  firing_t firing_plan [int];
  bit      adc_on;
  longint  adc_next;
  longint  last_valid_cycle;
  int      quiet_until;
  int      gap_next;
  bit      early_strobe;
  bit      early_fire;
  bit      fire_without_valid;
  bit      release_fire_on;
  firing_t release_fire;
  bit      expect_reject [int];
  longint  launch_cycle [int];
  bit [31:0] junk;
  event    sample_event;

  // Timed echo of the line in flight: its first sample at the ADC and the beam delay.
  typedef struct {
    int first_sample;
    int lead;
  } timed_t;

  timed_t  timed_line [int];

  // Firing under a ring reset with an apply pending
  int      cancel_index;
  bit      cancel_either;                       // sampled before the cancel edge: may load or not
  int      cancel_outcome;                      // 1 loaded, 0 kept, -1 not yet told
  int      cancel_shared;                       // words that fit both outcomes

  // SETTINGS: STAGING, APPLY HANDSHAKE
  rxc_settings_t staging;
  bit          staging_known [130];
  bit          request_live;
  realtime     apply_drive_time;
  realtime     apply_take_time;
  realtime     ack_edge_time;
  realtime     pending_held_until;
  realtime     pending_clear_time;
  realtime     cancel_from;                     // a ring reset takes back a pending request
  realtime     cancel_until;                    // and the core holds it from this clk_q edge
  realtime     third_byte_edge;                 // clk_ring edge that took byte 2 of the last frame
  bit          write_refused;
  bit          ring_live;
  int          ring_reset_cycle;
  int          ring_release_cycle;
  int          loads;

  function automatic bit [31:0] next_junk();
    junk ^= junk << 13;
    junk ^= junk >> 17;
    junk ^= junk << 5;
    return junk;
  endfunction

  // EDGE COUNTS
  function automatic longint ps(realtime at);
    return longint'($rtoi(at * 1000.0 + 0.5));
  endfunction

  // The count-th clk_ring edge after a time; in test mode the ring runs on clk_f.
  function automatic realtime ring_edge_after(realtime at, int count);
    longint offset;
    longint period;
    longint index;
    longint at_f;
    if (test_mode) begin
      at_f = cycle + longint'($floor((at - edge_time) / period_f)) - 1;
      while (ps(time_of(at_f)) <= ps(at))
        at_f++;
      return time_of(at_f + count - 1);
    end
    offset = ps(RING_OFFSET);
    period = ps(RING_PERIOD);
    index = ps(at) < offset ? 0 : (ps(at) - offset) / period + 1;
    return real'(offset + (index + count - 1) * period) / 1000.0;
  endfunction

  // The first clk_q edge after a time, as a clk_f cycle number.
  function automatic longint q_edge_after(realtime at);
    longint rising;
    rising = cycle + longint'($floor((at - edge_time) / period_f)) - 1;
    while (ps(time_of(rising)) <= ps(at))
      rising++;
    while (!test_mode && phase_of(rising) != 0)
      rising++;
    return rising;
  endfunction

  // A fire_start sampled from the fall of ring_rst_n up to this edge may still load a pending
  // apply; from this edge on it loads nothing.
  function automatic realtime cancel_edge(realtime fall);
    realtime taken_back;
    taken_back = ring_edge_after(fall, CANCEL_RING_EDGES);
    return time_of(q_edge_after(taken_back) + 4 * (CANCEL_Q_EDGES - 1));
  endfunction

  // 0 when the core cannot see an apply at this edge, 1 when it must, 2 when either can happen.
  function automatic int request_state(realtime sampled);
    if (ps(sampled) >= ps(cancel_from) && ps(sampled) < ps(cancel_until))
      return 2;
    if (!request_live)
      return 0;
    if (sampled > apply_take_time + period_q)
      return 1;
    if (sampled < apply_take_time - period_q)
      return 0;
    return 2;
  endfunction

  // A load acknowledged on this clk_q edge: apply_pending reads 1 up to the second clk_ring edge
  // after it and 0 from the fourth. A clk_ring edge on the acknowledge edge itself may count
  // either way, so it shortens the span that must read 1.
  function automatic void acknowledged(realtime ack);
    request_live = 0;
    loads++;
    ack_edge_time = ack;
    pending_held_until = ring_edge_after(test_mode ? ack : ack - 0.001, PENDING_HELD_RING_EDGES);
    pending_clear_time = ring_edge_after(ack, PENDING_CLEAR_RING_EDGES);
  endfunction

  // apply_pending as a read whose third byte is taken at this clk_ring edge sees it: 0, 1 or 2
  // for either.
  function automatic int pending_state(realtime taken);
    if (request_live)
      return (taken > apply_take_time + 3.0 * RING_PERIOD) ? 1 : 2;
    if (ps(taken) <= ps(pending_held_until))
      return 1;
    if (ps(taken) < ps(pending_clear_time))
      return 2;
    return 0;
  endfunction

  // ADC AND FIRING DRIVE, ONE CLK_Q CYCLE
  function automatic void launch_q();
    bit        valid;
    bit        fire;
    bit        second;
    bit [95:0] data;
    int        index;
    int        request;
    firing_t   plan;

    if (core_running == 0 && release_cycle == cycle) begin
      core_running = 1;
      check_on = 1;
      sync_slip = 0;
      model.core_reset();
      source.clear();
      firing_plan.delete();
      expect_reject.delete();
      launch_cycle.delete();
      timed_line.delete();
      if (release_fire_on)
        firing_plan[0] = release_fire;
      release_fire_on = 0;
    end

    valid = 0;
    fire = 0;
    second = next_junk() & 1;
    data = {next_junk(), next_junk(), next_junk()};
    index = model == null ? 0 : model.samples;

    if (adc_on && cycle >= adc_next) begin
      valid = 1;
      adc_next = cycle + 16 * (1 + gap_next);
      gap_next = 0;
      last_valid_cycle = cycle;
      if (core_running) begin
        data = source.sample(index, index < quiet_until);
        if (firing_plan.exists(index)) begin
          fire = 1;
          second = firing_plan[index].second;
        end
      end
    end else if (early_strobe && cycle == last_valid_cycle + 8) begin
      valid = 1;
      fire = early_fire;
      early_strobe = 0;
      early_fire = 0;
    end else if (fire_without_valid && cycle == last_valid_cycle + 4) begin
      fire = 1;
      fire_without_valid = 0;
    end

    adc_valid = valid;
    adc_data = data;
    fire_start = fire;
    fire_second = second;

    if (!core_running)
      return;

    request = request_state(time_of(cycle + 4));
    if (fire && valid && index == cancel_index && alternative == null) begin
      // Both outcomes run on until the envelope tells them apart: model loads, alternative keeps.
      alternative = new model;
      cancel_either = request == 2;
      model.q_cycle(valid, data, fire, second, 1, staging);
      alternative.q_cycle(valid, data, fire, second, 0, staging);
    end else begin
      if (fire && valid && request == 2)
        report_error($sformatf("bench: firing at sample %0d cannot tell whether the apply loads", index));
      model.q_cycle(valid, data, fire, second, request == 1, staging);
      if (alternative != null)
        alternative.q_cycle(valid, data, fire, second, request == 1, staging);
    end
    if (model.accepted) begin
      launch_cycle[index] = cycle;
      -> sample_event;
    end
    if (fire && valid && firing_plan.exists(index)) begin
      if (!model.fired && !expect_reject.exists(index))
        report_error($sformatf("bench: planned firing at sample %0d was not accepted", index));
      if (model.fired && expect_reject.exists(index))
        report_error($sformatf("bench: firing at sample %0d was meant to be refused", index));
    end
    if (model.loaded && index != cancel_index)
      acknowledged(time_of(cycle + 4 + 4 * ACK_Q_EDGES));
    if (fire_trace && model.fired)
      note($sformatf("firing %s at sample %0d%s", second ? "B" : "A", index,
                     model.loaded ? ", apply loaded" : ""));
    if (model.fired && firing_plan.exists(index)) begin
      plan = firing_plan[index];
      if (plan.scene)
        add_scene(index, plan);
    end
  endfunction

  function automatic void add_scene(int index, firing_t plan);
    int lead [8];
    int largest;
    for (int b = 0; b < beams; b++) begin
      if (plan.amplitude[b] == 0)
        continue;
      largest = 0;
      for (int c = 0; c < 8; c++) begin
        lead[c] = rxc_delay_samples(model.active.delay[8 * b + c]);
        if (lead[c] > largest)
          largest = lead[c];
      end
      source.add(index + plan.start[b], plan.amplitude[b], b % 4, model.active.weights,
                 plan.second, lead);
      if (b == 0 && plan.timed && plan.second && !model.orphan) begin
        timed_line[model.line].first_sample = index + plan.start[0] - largest;
        timed_line[model.line].lead = largest;
      end
    end
  endfunction

  // ENVELOPE CHECK, ONE CLK_Q CYCLE
  int      line_count [int];
  longint  line_first [int];
  longint  line_last [int];
  int      peak_value [int];
  int      peak_second [int];
  longint  peak_cycle [int];
  int      words_checked;
  int      saturated_words;
  int      full_scale_words;

  function automatic bit word_fits(rxc_envelope_t word);
    return env_beam == 3'(word.beam) && env_first == word.first
           && (!word.known || env_data == 16'(word.value));
  endfunction

  // The first word that fits one outcome alone settles which one the slice took. Returns 0 for a
  // word that fits neither, which is reported here.
  function automatic bit settle_outcome(rxc_envelope_t loaded, rxc_envelope_t kept,
                                        ref rxc_envelope_t word);
    bit fits_loaded;
    bit fits_kept;
    fits_loaded = word_fits(loaded);
    fits_kept = word_fits(kept);
    word = loaded;
    if (fits_loaded && fits_kept) begin
      cancel_shared++;
      return 1;
    end
    if (!fits_loaded && !fits_kept) begin
      report_error($sformatf("line %0d depth %0d beam %0d fits neither outcome: loaded data %0d, kept data %0d, seen beam %0d first %0d data %0d",
                     loaded.line, loaded.depth, loaded.beam, loaded.value, kept.value, env_beam,
                     env_first, env_data));
      return 0;
    end
    cancel_outcome = fits_loaded;
    if (fits_kept) begin
      model = alternative;
      word = kept;
    end
    alternative = null;
    return 1;
  endfunction

  function automatic void sample_q(longint launched);
    rxc_envelope_t word;
    bit            judge;
    if (!check_on || model == null)
      return;
    if (!core_running && launched >= drop_cycle && model.out_q.size() != 0) begin
      note($sformatf("core reset drops %0d envelope words", model.out_q.size()));
      model.out_q.delete();
      if (alternative != null)
        alternative.out_q.delete();
    end
    if (env_valid) begin
      if (model.out_q.size() == 0) begin
        report_error($sformatf("env_valid outside a line: beam %0d data %0d first %0d", env_beam,
                       env_data, env_first));
        return;
      end
      word = model.out_q.pop_front();
      judge = alternative == null || settle_outcome(word, alternative.out_q.pop_front(), word);
      words_checked++;
      if (word.saturated)
        saturated_words++;
      if (word.value == ENVELOPE_MAX)
        full_scale_words++;
      if (judge && !word_fits(word))
        report_error($sformatf("line %0d depth %0d beam %0d: expected beam %0d first %0d data %0d, seen beam %0d first %0d data %0d",
                       word.line, word.depth, word.beam, word.beam, word.first, word.value,
                       env_beam, env_first, env_data));
      record_word(word, launched);
    end else if (model.out_q.size() != 0) begin
      word = model.out_q[0];
      if (launch_cycle.exists(word.sample) && launched > launch_cycle[word.sample] + MISS_CYCLES
          && (core_running || launched < drop_cycle)) begin
        report_error($sformatf("missing envelope word: line %0d depth %0d beam %0d", word.line,
                       word.depth, word.beam));
        void'(model.out_q.pop_front());
        if (alternative != null)
          void'(alternative.out_q.pop_front());
      end
    end
  endfunction

  function automatic void record_word(rxc_envelope_t word, longint launched);
    if (!line_count.exists(word.line)) begin
      line_count[word.line] = 0;
      line_first[word.line] = launched;
      peak_value[word.line] = -1;
      peak_second[word.line] = -1;
    end
    line_count[word.line]++;
    line_last[word.line] = launched;
    if (word.beam == 0 && word.depth >= TIMED_DEPTH - 8 && word.depth <= TIMED_DEPTH + 8) begin
      if (int'(env_data) > peak_value[word.line]) begin
        peak_second[word.line] = peak_value[word.line];
        peak_value[word.line] = env_data;
        peak_cycle[word.line] = launched;
      end else if (int'(env_data) > peak_second[word.line])
        peak_second[word.line] = env_data;
    end
  endfunction

  always @(negedge clk_f) begin
    if ($realtime > 0 && q_known && !finishing && model != null) begin
      if (phase_of(cycle) == 0)
        launch_q();
      if (phase_of(cycle) == 3)
        sample_q(cycle - 3);
    end
  end

  // Latency of every timed line so far; each must give the same figure.
  function automatic void line_figures(int line, bit rate);
    int excess;
    int pct;
    if (!line_count.exists(line)) begin
      report_error($sformatf("line %0d gave no envelope", line));
      return;
    end
    if (timed_line.exists(line)) begin
      if (!launch_cycle.exists(timed_line[line].first_sample)) begin
        report_error($sformatf("line %0d: echo sample not launched", line));
        return;
      end
      excess = int'(peak_cycle[line] - launch_cycle[timed_line[line].first_sample])
               - 1024 - 16 * timed_line[line].lead;
      note($sformatf("line %0d latency %0d clk_f cycles over the code and beam delay (peak %0d, next %0d)",
                     line, excess, peak_value[line], peak_second[line]));
      if (excess > LATENCY_LIMIT)
        report_error($sformatf("line %0d latency %0d over %0d", line, excess, LATENCY_LIMIT));
      if (latency_count > 0 && excess != latency_value)
        report_error($sformatf("line %0d latency %0d differs from %0d", line, excess, latency_value));
      if (latency_count == 0 || excess > latency_value)
        latency_value = excess;
      latency_count++;
    end
    if (rate) begin
      pct = int'((100 * longint'(line_count[line]))
                 / ((line_last[line] - line_first[line]) / 4 + 1));
      note($sformatf("line %0d: %0d words over %0d clk_q cycles, rate %0d%%", line,
                     line_count[line], (line_last[line] - line_first[line]) / 4 + 1, pct));
      if (line_count[line] != 512 * beams)
        report_error($sformatf("line %0d gave %0d words", line, line_count[line]));
      if (rate_min < 0 || pct < rate_min)
        rate_min = pct;
    end
  endfunction

  // RING MONITOR
  bit ring_in_valid_seen [64];
  bit ring_run_cut;
  bit ring_run_unsure;
  bit ring_trace;
  bit fire_trace;

  // Called half a ring cycle after edge k, when ring_out_valid shows the byte taken at k. The
  // reset reaches the ring on the third edge after ring_rst_n falls and leaves it on the
  // second after it rises; a run of valid bytes that meets the reset is dropped to its end.
  function automatic void ring_monitor();
    bit valid;
    bit previous;
    bit in_reset;
    bit expected;
    if (ring_trace)
      note($sformatf("ring cycle %0d rst %b in %b %02h out %b %02h", ring_cycle, ring_rst_n,
                     ring_in_valid, ring_in_data, ring_out_valid, ring_out_data));
    ring_in_valid_seen[ring_cycle % 64] = ring_in_valid;
    valid = ring_in_valid_seen[(ring_cycle + 63) % 64];
    previous = ring_in_valid_seen[(ring_cycle + 62) % 64];
    in_reset = ring_cycle >= ring_reset_cycle + 3 && ring_cycle <= ring_release_cycle;

    if (!valid) begin
      ring_run_cut = 0;
      ring_run_unsure = 0;
    end else if (!previous) begin
      ring_run_cut = in_reset;
      ring_run_unsure = ring_cycle == ring_release_cycle;
    end else if (in_reset)
      ring_run_cut = 1;

    if (ring_cycle > ring_reset_cycle && ring_cycle < ring_reset_cycle + 3
        && ring_cycle <= ring_release_cycle)
      return;
    if (ring_run_unsure && !in_reset)
      return;
    expected = valid && !in_reset && !ring_run_cut;
    if (ring_out_valid !== expected)
      report_error($sformatf("ring_out_valid %b, expected %b (byte valid %b, %s)", ring_out_valid,
                             expected, valid, in_reset ? "ring in reset"
                             : ring_run_cut ? "frame cut by the reset" : "ring running"));
  endfunction

  // Random start states are not judged: nothing is checked before the first ring clock edge.
  always @(negedge ring_clock)
    if ($realtime > RING_OFFSET)
      ring_monitor();

  // RING FRAMES
  // Sends the bytes in consecutive cycles and returns what left the slice a cycle later.
  task automatic ring_frame(input bit [7:0] bytes [$], output bit [7:0] seen [$]);
    seen.delete();
    for (int i = 0; i <= bytes.size(); i++) begin
      @(posedge ring_clock);
      if (i == 3)
        third_byte_edge = $realtime;
      #1;
      if (i < bytes.size()) begin
        ring_in_valid = 1;
        ring_in_data = bytes[i];
        if (i == 0 && bytes[0][6:5] == 2'd2)
          apply_taken($realtime, bytes[0]);
      end else begin
        ring_in_valid = 0;
        ring_in_data = next_junk();
      end
      #3;
      if (i > 0) begin
        seen.push_back(ring_out_data);
        if (ring_live && ring_out_valid !== 1'b1)
          report_error($sformatf("ring byte %0d of a frame did not come out", i - 1));
      end
    end
  endtask

  // Bytes in consecutive cycles, then one idle cycle; only the monitor judges what comes out.
  task automatic ring_stream(bit [7:0] bytes [$]);
    foreach (bytes[i]) begin
      @(posedge ring_clock);
      #1;
      ring_in_valid = 1;
      ring_in_data = bytes[i];
    end
    @(posedge ring_clock);
    #1;
    ring_in_valid = 0;
    ring_in_data = next_junk();
  endtask

  function automatic bit frame_is_ours(bit [7:0] header);
    return header[7] || header[3:0] == 0;
  endfunction

  // Data that the slice must pass on for each byte of a frame, read byte aside.
  function automatic void check_pass(bit [7:0] bytes [$], bit [7:0] seen [$], bit skip_read);
    bit [7:0] header;
    if (!ring_live)
      return;
    header = bytes[0];
    if (seen[0] != {header[7:4], header[3:0] - 4'd1})
      report_error($sformatf("ring header %02h came out as %02h", header, seen[0]));
    for (int i = 1; i < bytes.size(); i++) begin
      if (skip_read && i == 2)
        continue;
      if (seen[i] != bytes[i])
        report_error($sformatf("ring byte %0d %02h came out as %02h", i, bytes[i], seen[i]));
    end
  endfunction

  function automatic void apply_taken(realtime driven, bit [7:0] header);
    if (!ring_live || !frame_is_ours(header))
      return;
    if (!core_running)
      report_error("bench: apply sent while the core is in reset");
    if (request_live || pending_state(driven + RING_PERIOD - 1.0) != 0)
      return;
    request_live = 1;
    apply_drive_time = driven;
    apply_take_time = driven + RING_PERIOD - 1.0;
  endfunction

  task automatic ring_write(int address, bit [7:0] value, bit [3:0] hop = 0, bit broadcast = 0);
    bit [7:0] bytes [$];
    bit [7:0] seen [$];
    bit [7:0] header;
    int pending;
    header = {broadcast, 2'd0, 1'b0, hop};
    bytes = '{header, 8'(address), value};
    if (!request_live && $realtime < pending_clear_time)
      wait_ns(pending_clear_time - $realtime);
    pending = pending_state($realtime);
    if (ring_live && frame_is_ours(header)) begin
      if (pending == 2)
        report_error("bench: write sent while apply_pending is changing");
      else if (pending == 1)
        write_refused = 1;
      else
        stage(address, value);
    end
    ring_frame(bytes, seen);
    check_pass(bytes, seen, 0);
  endtask

  task automatic ring_read(int address, output bit [7:0] value, input bit [3:0] hop = 0,
                           input bit broadcast = 0);
    bit [7:0] bytes [$];
    bit [7:0] seen [$];
    bit [7:0] filler;
    filler = next_junk();
    bytes = '{{broadcast, 2'd1, 1'b0, hop}, 8'(address), filler};
    ring_frame(bytes, seen);
    check_pass(bytes, seen, !broadcast && hop == 0);
    value = seen[2];
    if ((broadcast || hop != 0) && seen[2] != filler)
      report_error($sformatf("read for another slice changed byte 2: %02h to %02h", filler, seen[2]));
  endtask

  task automatic ring_apply();
    bit [7:0] bytes [$];
    bit [7:0] seen [$];
    if (!request_live && $realtime < pending_clear_time)
      wait_ns(pending_clear_time - $realtime);
    bytes = '{{1'b0, 2'd2, 1'b0, 4'd0}};
    ring_frame(bytes, seen);
    check_pass(bytes, seen, 0);
  endtask

  // REGISTER MODEL
  function automatic void stage(int address, bit [7:0] value);
    int entry;
    if (address < 128) begin
      entry = address / 2;
      if (entry / 8 >= beams)
        return;
      if (address % 2 == 0)
        staging.delay[entry][7:0] = value;
      else
        staging.delay[entry][8] = value[0];
      staging_known[address] = 1;
    end else if (address == 'h80) begin
      staging.weights = value[3:0];
      staging_known[128] = 1;
    end else if (address == 'h81) begin
      staging.shift = value[2:0];
      staging_known[129] = 1;
    end
  endfunction

  // Expected read value, and a mask of the bits that are certain now.
  function automatic void expected_register(int address, output bit [7:0] value,
                                            output bit [7:0] mask);
    int entry;
    int pending;
    value = 0;
    mask = 8'hff;
    if (address < 128) begin
      entry = address / 2;
      if (entry / 8 < beams) begin
        value = address % 2 == 0 ? staging.delay[entry][7:0] : {7'd0, staging.delay[entry][8]};
        if (!staging_known[address])
          mask = address % 2 == 0 ? 8'h00 : 8'hfe;
      end
    end else if (address == 'h80) begin
      value = {4'd0, staging.weights};
      if (!staging_known[128])
        mask = 8'hf0;
    end else if (address == 'h81) begin
      value = {5'd0, staging.shift};
      if (!staging_known[129])
        mask = 8'hf8;
    end else if (address == 'hc0) begin
      pending = pending_state(third_byte_edge);
      value = {6'd0, write_refused, pending == 1};
      if (pending == 2)
        mask = 8'hfe;
    end else if (address == 'hc1) begin
      if (core_running)
        value = {2'd0, 1'b0, model.apply_on_second, sync_slip, model.orphan_second,
                 model.strobe_error, model.fire_error};
      else
        value = 8'h20;
    end else if (address == 'hc2)
      value = 8'(beams);
  endfunction

  function automatic void judge_register(int address, bit [7:0] value);
    bit [7:0] expect_value;
    bit [7:0] mask;
    expected_register(address, expect_value, mask);
    if ((value & mask) != (expect_value & mask))
      report_error($sformatf("register %02h read %02h, expected %02h (mask %02h)", address, value,
                     expect_value, mask));
  endfunction

  task automatic check_register(int address);
    bit [7:0] value;
    ring_read(address, value);
    judge_register(address, value);
  endtask

  // A read of 0xC0 timed at the bound: the pending apply is loaded by a firing, and the read's
  // third byte is taken on the count-th clk_ring edge after the acknowledge edge.
  task automatic read_pending_at(int count);
    int       index;
    longint   launch;
    realtime  taken;
    bit [7:0] value;
    next_slot();
    index = next_fire;
    plan_fire(index, bare(0));
    wait_sample(index - 1);
    launch = adc_next + 16 * (1 + gap_next);
    taken = ring_edge_after(time_of(launch + 4 + 4 * ACK_Q_EDGES), count);
    wait_ns(taken - 3.5 * RING_PERIOD - $realtime);
    ring_read('hc0, value);
    if (ps(third_byte_edge) != ps(taken))
      report_error($sformatf("bench: apply_pending read at %0.3f ns, planned at %0.3f ns",
                     third_byte_edge, taken));
    if (pending_state(taken) == 2)
      report_error("bench: apply_pending read on an edge where either value is allowed");
    note($sformatf("apply_pending read on clk_ring edge %0d after the acknowledge edge: %0d", count,
                   value[0]));
    judge_register('hc0, value);
  endtask

  task automatic check_status();
    wait_ns(60.0);
    check_register('hc0);
    check_register('hc1);
  endtask

  // SETTINGS SETS
  function automatic rxc_settings_t standard_set(int variant);
    rxc_settings_t settings;
    settings.weights = 4'(variant * 5);
    settings.shift = 3'(variant == 0 ? 2 : 3);
    for (int b = 0; b < 8; b++)
      for (int c = 0; c < 8; c++)
        if (b == 0)
          settings.delay[c] = 9'(4 * (2 + 3 * c));
        else
          settings.delay[8 * b + c] = 9'((37 * b + 53 * c + 11 * b * c + 17 * variant) % 400);
    return settings;
  endfunction

  task automatic write_set(rxc_settings_t settings);
    for (int e = 0; e < 8 * beams; e++) begin
      ring_write(2 * e, settings.delay[e][7:0]);
      ring_write(2 * e + 1, {7'd0, settings.delay[e][8]});
    end
    ring_write('h80, {4'd0, settings.weights});
    ring_write('h81, {5'd0, settings.shift});
  endtask

  // Settings that change every line's output, in a few frames.
  task automatic write_small_set(rxc_settings_t settings);
    for (int e = 8; e < 16; e++) begin
      ring_write(2 * e, settings.delay[e][7:0]);
      ring_write(2 * e + 1, {7'd0, settings.delay[e][8]});
    end
    ring_write('h80, {4'd0, settings.weights});
    ring_write('h81, {5'd0, settings.shift});
  endtask

  task automatic read_set();
    for (int address = 0; address < 130; address++)
      check_register(address < 128 ? address : address + 'h80 - 128);
  endtask

  // Apply and wait until a firing will load it.
  task automatic apply_and_wait();
    ring_apply();
    check_register('hc0);
    #(APPLY_TO_FIRE);
  endtask

  // SEQUENCING
  int next_fire;
  int parity;

  task automatic wait_sample(int index);
    while (model.samples < index)
      @(sample_event);
  endtask

  task automatic wait_ns(real duration);
    #(duration);
  endtask

  function automatic firing_t scene(bit second, bit timed, int amplitude = 250);
    firing_t plan;
    plan.second = second;
    plan.scene = 1;
    plan.timed = timed;
    for (int b = 0; b < 8; b++) begin
      plan.start[b] = b == 0 ? TIMED_START : 100 + 25 * (b - 1);
      plan.amplitude[b] = b == 0 ? 3 * amplitude : amplitude;
    end
    return plan;
  endfunction

  function automatic firing_t bare(bit second);
    firing_t plan;
    plan.second = second;
    plan.scene = 0;
    plan.timed = 0;
    return plan;
  endfunction

  function automatic void plan_fire(int index, firing_t plan);
    firing_plan[index] = plan;
  endfunction

  // Moves the next firing past samples already sent and out of the 64-sample window. The
  // interval is kept even: odd intervals are left to the intervals test.
  function automatic void next_slot();
    if (next_fire < model.samples + 8)
      next_fire = model.samples + 8;
    if (model.last_fire != NO_FIRE && next_fire < model.last_fire + 64)
      next_fire = model.last_fire + 64;
    if (model.last_fire != NO_FIRE && (next_fire - model.last_fire) % 2 != 0)
      next_fire++;
  endfunction

  // A line: A firing, B firing after interval_a samples, next firing interval_b later.
  task automatic line(int interval_a, int interval_b, bit timed = 1, int amplitude = 250);
    next_slot();
    plan_fire(next_fire, scene(0, timed, amplitude));
    plan_fire(next_fire + interval_a, scene(1, timed, amplitude));
    next_fire += interval_a + interval_b;
    wait_sample(next_fire - interval_b + 1);
  endtask

  // One firing with no echo; a B firing here finds no A firing.
  task automatic single(bit second, int interval);
    next_slot();
    plan_fire(next_fire, bare(second));
    next_fire += interval;
    wait_sample(next_fire - interval + 1);
  endtask

  // An A firing with no echo ends the window of the line before it.
  task automatic close_lines();
    single(0, 64);
  endtask

  // Waits until the line in flight has ended and every expected word has come out.
  task automatic drain();
    int guard;
    guard = 0;
    while ((model.out_q.size() != 0 || (model.started && model.second && !model.orphan
            && model.samples - model.fire_sample <= 2 * DEPTHS - 1)) && guard < 400000) begin
      @(negedge clk_f);
      guard++;
    end
    repeat (64) @(negedge clk_f);
    if (model.out_q.size() != 0)
      report_error($sformatf("%0d envelope words never came", model.out_q.size()));
  endtask

  task automatic finish_line(bit rate = 0);
    close_lines();
    drain();
    line_figures(model.line, rate);
  endtask

  // RESETS
  task automatic core_reset_low(int low_cycles);
    @(negedge clk_f);
    rst_n = 0;
    core_running = 0;
    release_cycle = -1;
    drop_cycle = cycle + 24;
    // A core reset before the acknowledge edge leaves the clearing of apply_pending to the reset.
    if (request_live || $realtime < ack_edge_time) begin
      pending_held_until = 0;
      pending_clear_time = $realtime + RESET_SETTLE;
    end
    request_live = 0;
    sync_slip = 0;
    repeat (low_cycles) @(negedge clk_f);
    rst_n = 1;
    rst_rise_cycle = cycle;
  endtask

  // Pulses div_sync at least after_rise cycles after the rise of rst_n, registered on an edge
  // that puts the next clk_q rising edge at the given divider phase (-1 for the next edge).
  task automatic pulse_div_sync(int after_rise, int phase = -1);
    longint registered;
    @(negedge clk_f);
    while (cycle + 1 < rst_rise_cycle + after_rise
           || (phase >= 0 && q_known && phase_of(cycle + 3) != phase))
      @(negedge clk_f);
    div_sync = 1;
    registered = cycle + 1;
    @(negedge clk_f);
    div_sync = 0;
    if (!core_running && rst_n && registered >= rst_rise_cycle + 4) begin
      q_ref = registered + 2;
      q_known = 1;
      release_cycle = registered + RELEASE_F_EDGES;
      adc_next = release_cycle;
    end else if (core_running && phase_of(registered + 2) != 0)
      sync_slip = 1;
  endtask

  task automatic wait_release();
    while (!core_running)
      @(negedge clk_f);
  endtask

  task automatic ring_reset_low(int low_cycles, bit now = 0, bit with_core = 0);
    if (!now) begin
      @(posedge ring_clock);
      #1;
    end
    ring_reset_assert(with_core);
    repeat (low_cycles) @(posedge ring_clock);
    #1;
    ring_reset_release();
  endtask

  function automatic void ring_reset_assert(bit with_core);
    ring_rst_n = 0;
    ring_live = 0;
    ring_reset_cycle = ring_cycle;
    ring_release_cycle = 1 << 30;
    if (!with_core && (request_live || $realtime < pending_clear_time)) begin
      cancel_from = $realtime;
      cancel_until = cancel_edge($realtime);
    end
    request_live = 0;
    pending_held_until = 0;
    pending_clear_time = 0;
    write_refused = 0;
  endfunction

  // Called just after a clk_ring edge. A frame sent from its return has its header in the
  // first cycle after the release.
  task automatic ring_reset_release();
    ring_rst_n = 1;
    ring_release_cycle = ring_cycle + 2;
    @(posedge ring_clock);
    ring_live = 1;
  endtask

  task automatic both_resets_low(bit now = 0);
    fork
      begin
        core_reset_low(4);
        pulse_div_sync(4);
      end
      ring_reset_low(8, now, 1);
    join
    parity = 0;
  endtask

  // Power-up: both resets, BEAMS from the ring, the core released by div_sync.
  task automatic start_run(int sync_offset);
    bit [7:0] value;
    rst_n = 0;
    ring_rst_n = 0;
    div_sync = 0;
    adc_valid = 0;
    adc_data = 0;
    fire_start = 0;
    fire_second = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    repeat (12) @(posedge ring_clock);
    #1;
    ring_rst_n = 1;
    ring_release_cycle = ring_cycle + 2;
    @(posedge ring_clock);
    ring_live = 1;
    repeat (3) @(posedge ring_clock);
    ring_read('hc2, value);
    beams = int'(value);
    note($sformatf("BEAMS %0d", beams));
    if (beams < 6 || beams > 8) begin
      report_error($sformatf("register C2 reads %0d beams", beams));
      beams = 8;
    end
    model = new(beams);
    check_register('hc1);

    // The apply toggles are unknown until clk_q runs, so the ring reset is held again
    // across the core's release and the core side settles them to 0. No fork here: the
    // simulator's split of this long initial block loses a fork's join state.
    @(posedge ring_clock);
    #1;
    ring_reset_assert(0);
    core_reset_low(8);
    pulse_div_sync(sync_offset);
    adc_on = 1;
    quiet_until = WARMUP;
    wait_release();
    wait_ns(RESET_SETTLE);
    @(posedge ring_clock);
    #1;
    ring_reset_release();
    write_set(standard_set(0));
    apply_and_wait();
    parity = 1;
    check_register('hc1);
    wait_sample(WARMUP);
    next_fire = model.samples + 16;
  endtask

  // After a core reset: quiet ADC data until the warm-up has flushed the data path.
  task automatic warm_up();
    wait_release();
    quiet_until = WARMUP;
    next_fire = WARMUP;
    wait_sample(WARMUP - 32);
  endtask

  task automatic restart_core(int low_cycles, int after_rise, int phase = -1);
    core_reset_low(low_cycles);
    pulse_div_sync(after_rise, phase);
    warm_up();
  endtask

  // Plans a firing whose fire_start is sampled two to five clk_q cycles after the slice takes an
  // apply header, and sends the header. The firing loads the apply.
  task automatic apply_before_fire(int earliest, firing_t plan);
    bit      found;
    int      index;
    longint  launch;
    realtime take;
    realtime sampled;
    found = 0;
    while (!found) begin
      @(posedge ring_clock);
      #1;
      take = $realtime + RING_PERIOD - 1.0;
      launch = adc_next;
      while (phase_of(launch) != 0)
        launch++;
      index = model.samples;
      for (int j = 0; j < 4 && !found; j++) begin
        sampled = time_of(launch + 16 * j + 4);
        if (index + j >= earliest && sampled > take + 2.0 * period_q
            && sampled < take + 5.0 * period_q) begin
          found = 1;
          plan_fire(index + j, plan);
          next_fire = index + j;
        end
      end
    end
    send_apply_header();
  endtask

  // Plans a firing and sends an apply header that the slice takes two to five clk_q cycles
  // after the edge that samples its fire_start. The firing after it loads the apply.
  task automatic apply_after_fire(int index, firing_t plan);
    realtime take;
    realtime sampled;
    plan_fire(index, plan);
    next_fire = index;
    wait_sample(index + 1);
    sampled = time_of(launch_cycle[index] + 4);
    forever begin
      @(posedge ring_clock);
      #1;
      take = $realtime + RING_PERIOD - 1.0;
      if (take > sampled + 2.0 * period_q)
        break;
    end
    if (take > sampled + 5.0 * period_q)
      report_error("bench: apply header sent too late after the firing");
    send_apply_header();
  endtask

  // Drives an apply header for this slice at once, one ring cycle long.
  task automatic send_apply_header();
    ring_in_valid = 1;
    ring_in_data = 8'h40;
    apply_taken($realtime, 8'h40);
    @(posedge ring_clock);
    #1;
    ring_in_valid = 0;
    #3;
    if (ring_out_valid !== 1'b1 || ring_out_data != 8'h4f)
      report_error($sformatf("apply header came out as valid %b data %02h", ring_out_valid,
                             ring_out_data));
  endtask

  // Another apply so that the toggles of the handshake reach the wanted parity.
  task automatic set_parity(int wanted, int variant);
    if (parity == wanted)
      return;
    write_small_set(standard_set(variant));
    apply_and_wait();
    single(0, 100);
    parity ^= 1;
  endtask

  // SETTINGS SETS FOR THE DELAY EXTREMES
  function automatic rxc_settings_t extreme_set(int variant);
    rxc_settings_t settings;
    settings = standard_set(variant);
    for (int c = 0; c < 8; c++) begin
      settings.delay[8 + c] = 0;
      settings.delay[16 + c] = 9'd507;
      settings.delay[24 + c] = 9'(508 + c % 4);
      settings.delay[32 + c] = 9'(4 * (10 + 7 * c) + c % 4);
      settings.delay[40 + c] = 9'(c % 2 ? 507 : 0);
      settings.delay[48 + c] = 9'd504;
      settings.delay[56 + c] = 9'(72 * c + 3 - (c == 7 ? 4 : 0));
    end
    return settings;
  endfunction

  // TESTS
  task automatic test_workload();
    for (int i = 0; i < 3; i++)
      line(1024, 1024);
    drain();
    for (int i = 1; i <= 3; i++)
      line_figures(i, 1);
  endtask

  task automatic test_divider();
    line(400, 400);
    finish_line();

    // div_sync in each divider state; reset-to-div_sync 4 or 37 cycles
    for (int phase = 0; phase < 4; phase++) begin
      core_reset_low(4);
      if (phase == 2) begin
        pulse_div_sync(6, 1);
        repeat (9) @(negedge clk_f);
        pulse_div_sync(4, 2);
      end else
        pulse_div_sync(phase % 2 ? 37 : 4, phase);
      warm_up();
      line(400, 400);
      finish_line();
    end

    // div_sync while the core runs: in phase, then out of phase, with a line in flight
    line(400, 400);
    pulse_div_sync(0, 0);
    check_status();
    wait_sample(model.fire_sample + 120);
    pulse_div_sync(0, 2);
    check_status();
    finish_line();
    check_status();
  endtask

  task automatic test_intervals();
    int first;
    line(1024, 1025);
    line(1026, 1027, 0);
    fork
      begin
        wait_sample(next_fire + 300);
        gap_next = 1;
        wait_sample(next_fire + 700);
        gap_next = 3;
        wait_sample(next_fire + 1500);
        gap_next = 2;
      end
    join_none
    line(1024, 701, 0);
    line(777, 1023, 0);
    finish_line();

    // a gap in adc_valid just before a firing, after an odd and after an even window
    next_slot();
    first = next_fire;
    fork
      begin
        wait_sample(first + 600);
        gap_next = 1;
        wait_sample(first + 1498);
        gap_next = 2;
      end
    join_none
    line(601, 898, 0);
    line(400, 400, 0);
    finish_line();
    for (int i = 1; i < model.line; i++)
      line_figures(i, 0);
  endtask

  task automatic test_conflicts();
    int first;
    line(400, 400);
    finish_line();
    check_status();

    // B firing without an A firing
    single(1, 100);
    check_status();

    // fire_start without adc_valid
    fire_without_valid = 1;
    wait_sample(model.samples + 3);
    check_status();

    // fire_start 63 samples after the last one, then at 64: the second A replaces the first
    next_slot();
    first = next_fire;
    plan_fire(first, scene(0, 0));
    plan_fire(first + 63, bare(0));
    expect_reject[first + 63] = 1;
    plan_fire(first + 64, scene(0, 0));
    plan_fire(first + 464, scene(1, 0));
    next_fire = first + 864;
    wait_sample(first + 465);
    finish_line();
    check_status();

    // adc_valid two clk_q cycles after a sample, with fire_start
    early_strobe = 1;
    early_fire = 1;
    wait_sample(model.samples + 3);
    check_status();

    // a core reset clears the flags
    restart_core(6, 9);
    check_status();
    line(400, 400);
    finish_line();
    check_status();
  endtask

  task automatic test_resets();
    bit [7:0] bytes [$];
    bit [7:0] seen [$];
    bit [7:0] kept;
    line(400, 400);
    finish_line();

    // core reset alone in a line, least lengths; sample and B firing in the first clk_q cycle
    line(400, 400, 0);
    wait_sample(model.fire_sample + 150);
    release_fire = bare(1);
    release_fire_on = 1;
    core_reset_low(4);
    pulse_div_sync(4);
    wait_release();
    quiet_until = WARMUP;
    wait_sample(2);
    if (!model.orphan_second)
      report_error("bench: no firing in the first cycle after the release");
    check_status();
    next_fire = 64;
    single(0, 0);
    check_status();
    next_fire = WARMUP;
    line(400, 400);
    finish_line();

    // ring reset alone in a line and in a write frame; a write in the first cycle after it
    line(400, 400, 0);
    wait_sample(model.fire_sample + 100);
    ring_write(5, 8'h3c);
    ring_write(7, 8'h01);
    fork
      begin
        bytes = '{8'h00, 8'h05};
        ring_frame(bytes, seen);
      end
      begin
        repeat (2) @(posedge ring_clock);
        #1;
        ring_reset_low(8, 1);
      end
      begin
        repeat (5) @(posedge ring_clock);
        bytes = '{8'h00, 8'h07, 8'h00};
        ring_frame(bytes, seen);
      end
    join
    ring_write(6, 8'hc3);
    check_register(5);
    check_register(6);
    check_register(7);
    check_status();
    ring_write(6, 8'hc3);
    check_register(7);
    finish_line();

    // ring reset asserted and released inside a frame; zeros would make a write to address 0
    // if any byte after the reset were taken as a header
    kept = staging.delay[0][7:0];
    ring_write(0, 8'h5c);
    bytes = '{8'h60};
    repeat (23)
      bytes.push_back(8'h00);
    fork
      ring_stream(bytes);
      begin
        repeat (5) @(posedge ring_clock);
        #1;
        ring_reset_low(8, 1);
      end
    join
    ring_write(2, 8'ha7);
    check_register(0);
    check_register(2);
    check_status();
    ring_write(0, kept);

    // both resets together with an apply waiting; the next firings must not load it
    line(400, 400, 0);
    wait_sample(model.fire_sample + 100);
    write_small_set(standard_set(2));
    apply_and_wait();
    release_fire = bare(1);
    release_fire_on = 1;
    both_resets_low();
    ring_write(13, 8'h01);
    check_register(13);
    check_register('hc0);
    ring_write(13, 8'h01);
    wait_release();
    quiet_until = WARMUP;
    next_fire = WARMUP;
    wait_sample(WARMUP - 32);
    check_status();
    line(400, 400);
    finish_line();
    check_status();

    // and an apply after them loads at the next firing
    apply_and_wait();
    line(400, 400, 0);
    finish_line();
    check_status();
  endtask

  // Resets in each phase of the apply handshake, after an even and an odd number of applies.
  task automatic test_handshake();
    int variant;
    variant = 1;
    line(400, 400);
    finish_line();
    for (int wanted = 0; wanted < 2; wanted++)
      for (int kind = 0; kind < 3; kind++)
        for (int step = 0; step < 3; step++) begin
          set_parity(wanted, variant);
          variant = variant % 3 + 1;
          write_small_set(standard_set(variant));
          note($sformatf("handshake: parity %0d, %s reset %s", parity,
                         kind == 0 ? "core" : kind == 1 ? "ring" : "both",
                         step == 0 ? "as the apply is taken" : step == 1 ? "with the apply waiting"
                         : "as a firing loads it"));
          if (step == 0) begin
            @(posedge ring_clock);
            #1;
            ring_in_valid = 1;
            ring_in_data = 8'h40;
            apply_taken($realtime, 8'h40);
            @(posedge ring_clock);
            #1;
            ring_in_valid = 0;
          end else if (step == 1) begin
            ring_apply();
            wait_ns(APPLY_TO_FIRE + 100.0);
          end else begin
            ring_apply();
            wait_ns(APPLY_TO_FIRE);
            single(0, 0);
            wait_ns(period_q);
            if (request_live)
              report_error("bench: the firing did not load the apply");
            parity ^= 1;
          end
          case (kind)
            0: restart_core(4, 37);
            1: begin
              ring_reset_low(8, 1);
              wait_ns(RESET_SETTLE);
              next_fire = model.samples + 8;
              if (next_fire < model.last_fire + 64)
                next_fire = model.last_fire + 64;
            end
            default: begin
              both_resets_low(1);
              warm_up();
            end
          endcase
          check_status();
          single(1, 100);
          check_status();
        end
    line(400, 400);
    finish_line();
    check_status();
  endtask

  task automatic test_apply();
    bit [7:0] bytes [$];
    bit [7:0] seen [$];
    bit [7:0] value;
    int       loads_before;

    // A firing loads the start-up apply first, or every write below would be refused.
    close_lines();
    check_register('hc0);
    read_set();
    check_register('hc2);

    // high byte first, so each low-byte write must leave bit 8 alone
    for (int e = 0; e < 64; e++) begin
      value = 8'(37 * e + 11);
      ring_write(2 * e + 1, {7'd0, ~value[0]});
      ring_write(2 * e, value);
    end
    read_set();

    // field widths, reserved addresses, frames for other slices
    ring_write(3, 8'hff);
    ring_write('h80, 8'hff);
    ring_write('h81, 8'hff);
    ring_write('h82, 8'hff);
    ring_write('hc0, 8'hff);
    ring_write('hc3, 8'hff);
    ring_write('hff, 8'hff);
    ring_write(8, 8'h11, 4'd3);
    ring_write(9, 8'h01, 4'd0, 1'b1);
    for (int address = 0; address < 256; address += 17)
      check_register(address);
    check_register(3);
    check_register('h80);
    check_register('h81);
    check_register('h82);
    check_register('hc3);
    check_register(8);
    check_register(9);
    ring_read(8, value, 4'd2);
    ring_read(8, value, 4'd0, 1'b1);
    bytes = '{8'h70, 8'h0a, 8'h99};
    ring_frame(bytes, seen);
    check_pass(bytes, seen, 0);
    bytes = '{8'h00, 8'h0a};
    ring_frame(bytes, seen);
    check_pass(bytes, seen, 0);
    bytes = '{8'h10, 8'h0b, 8'h6e, 8'h01, 8'h02};
    stage(11, 8'h6e);
    ring_frame(bytes, seen);
    check_pass(bytes, seen, 0);
    check_register(10);
    check_register(11);

    // restore the standard set, then a timed line
    write_set(standard_set(0));
    apply_and_wait();
    line(400, 400);
    finish_line();

    // header taken a few clk_q cycles before an A firing: that firing loads it
    write_small_set(standard_set(2));
    next_slot();
    loads_before = loads;
    apply_before_fire(next_fire, scene(0, 0));
    plan_fire(next_fire + 400, scene(1, 0));
    next_fire += 800;
    wait_sample(next_fire - 399);
    if (loads != loads_before + 1)
      report_error("bench: the A firing did not load the apply");
    check_register('hc0);
    finish_line();
    check_status();

    // header taken a few clk_q cycles after an A firing: the B firing loads it
    write_small_set(standard_set(3));
    next_slot();
    apply_after_fire(next_fire, scene(0, 0));
    check_register('hc0);
    plan_fire(next_fire + 400, scene(1, 0));
    next_fire += 800;
    wait_sample(next_fire - 399);
    finish_line();
    check_status();
    if (!model.apply_on_second)
      report_error("bench: the B firing did not load the apply");
    check_register('hc0);

    // an apply during a line loads at the next firing only
    write_set(standard_set(1));
    line(400, 400, 0);
    wait_sample(model.fire_sample + 100);
    apply_and_wait();
    bytes = '{8'h40};
    ring_frame(bytes, seen);
    check_pass(bytes, seen, 0);
    check_register('hc0);
    ring_write(12, 8'h77);
    check_register(12);
    check_register('hc0);
    line(400, 400, 0);
    finish_line();
    check_status();
    if (model.active.weights != standard_set(1).weights)
      report_error("bench: the apply did not load");

    // apply_pending on the first, second and fourth clk_ring edge after the acknowledge edge
    for (int count = 1; count <= PENDING_CLEAR_RING_EDGES; count++) begin
      if (count > PENDING_HELD_RING_EDGES && count < PENDING_CLEAR_RING_EDGES)
        continue;
      ring_apply();
      check_register('hc0);
      wait_ns(APPLY_TO_FIRE);
      read_pending_at(count);
    end
    check_status();
  endtask

  task automatic test_delays();
    line(400, 400);
    finish_line();
    for (int variant = 1; variant < 4; variant++) begin
      write_set(extreme_set(variant));
      apply_and_wait();
      line(400, 400, 0);
      finish_line();
    end
    write_set(standard_set(0));
    apply_and_wait();
    line(1024, 1024);
    finish_line();
  endtask

  task automatic test_saturation();
    rxc_settings_t settings;
    line(400, 400);
    finish_line();
    settings = standard_set(0);
    settings.shift = 0;
    write_set(settings);
    apply_and_wait();
    line(400, 400, 0, 600);
    finish_line();
    if (saturated_words == 0 || full_scale_words == 0)
      report_error($sformatf("no saturated envelope: %0d saturated, %0d at 65535", saturated_words,
                     full_scale_words));
    settings.shift = 7;
    write_set(settings);
    apply_and_wait();
    line(400, 400, 0, 600);
    finish_line();
    check_status();
  endtask

  // RING RESET WITH AN APPLY PENDING
  localparam int  CANCEL_OFFSETS = 14;
  localparam int  CANCEL_INTERVAL = 128;
  localparam int  CANCEL_NOISE = 300;
  localparam real PHASE_TOLERANCE = 0.25;

  int cancel_active_set;
  int cancel_staged_set;
  int cancel_cases;
  int cancel_loads [int];
  int cancel_keeps [int];

  // Two sets that differ from each other, and from the standard set, in every delay entry, the
  // weights and the shift.
  function automatic rxc_settings_t cancel_set(int which);
    rxc_settings_t settings;
    settings = standard_set(which + 1);
    for (int c = 0; c < 8; c++)
      settings.delay[c] = 9'(4 * (2 + 3 * c) + which + 1);
    settings.shift = which == 0 ? 3'd1 : 3'd4;
    return settings;
  endfunction

  // An A firing sampled on the offset-th clk_q edge after ring_rst_n falls, with an apply pending,
  // then a B firing, both checked against whichever outcome the envelope shows. ring_rst_n falls
  // 1 ns after a clk_ring edge whose third successor lies about phase ns before a clk_q edge.
  task automatic cancel_case(real phase, int offset);
    int      index;
    int      edges;
    realtime ring_edge;
    realtime fall;
    realtime taken_back;
    real     seen_phase;
    longint  first_q;
    longint  sampled;
    longint  launch;

    // staging that differs from the active set, and an apply that the core already sees
    if (cancel_staged_set == cancel_active_set) begin
      cancel_staged_set = cancel_active_set == 0 ? 1 : 0;
      write_set(cancel_set(cancel_staged_set));
    end
    ring_apply();
    check_register('hc0);
    wait_ns(APPLY_TO_FIRE);

    // a ring edge at the wanted phase, and the next ADC strobe moved onto the wanted clk_q edge
    next_slot();
    index = next_fire;
    wait_sample(index);
    ring_edge = ring_edge_after($realtime, 1);
    forever begin
      fall = ring_edge + 1.0;
      taken_back = ring_edge_after(fall, CANCEL_RING_EDGES);
      seen_phase = time_of(q_edge_after(taken_back)) - taken_back;
      first_q = q_edge_after(fall);
      sampled = first_q + 4 * (offset - 1);
      launch = sampled - 4;
      if (launch >= adc_next && seen_phase > phase - PHASE_TOLERANCE
          && seen_phase < phase + PHASE_TOLERANCE)
        break;
      ring_edge = ring_edge_after(ring_edge, 1);
    end
    adc_next = launch;
    cancel_from = fall;
    cancel_until = cancel_edge(fall);
    edges = int'((q_edge_after(cancel_until - 0.001) - first_q) / 4) + 1;
    cancel_index = index;
    cancel_outcome = -1;
    cancel_shared = 0;
    plan_fire(index, bare(0));
    plan_fire(index + CANCEL_INTERVAL, bare(1));
    plan_fire(index + 2 * CANCEL_INTERVAL, bare(0));
    next_fire = index + 2 * CANCEL_INTERVAL;

    wait_ns(ring_edge - $realtime - 0.5);
    @(posedge ring_clock);
    #1;
    if (ps($realtime) != ps(fall))
      report_error($sformatf("bench: ring reset at %0.3f ns, planned at %0.3f ns", $realtime, fall));
    ring_reset_low(8, 1);

    wait_sample(next_fire + 1);
    drain();
    cancel_cases++;
    if (!cancel_loads.exists(offset)) begin
      cancel_loads[offset] = 0;
      cancel_keeps[offset] = 0;
    end
    if (cancel_outcome < 0) begin
      report_error($sformatf("ring reset case at clk_q edge %0d: no envelope word told the outcomes apart",
                     offset));
      alternative = null;
    end else if (cancel_outcome == 1) begin
      cancel_loads[offset]++;
      cancel_active_set = cancel_staged_set;
      loads++;
    end else
      cancel_keeps[offset]++;
    note($sformatf("ring reset case: phase %0.3f ns, firing on clk_q edge %0d, cancel edge %0d: %0s, %0d words fit both",
                   seen_phase, offset, edges, cancel_outcome == 1 ? "loaded" : cancel_outcome == 0
                   ? "kept" : "not told", cancel_shared));
    if (cancel_outcome == 1 && !cancel_either)
      report_error($sformatf("firing on clk_q edge %0d after ring_rst_n fell loaded the apply, cancelled from edge %0d",
                     offset, edges));
    if (cancel_shared != 0)
      report_error($sformatf("bench: %0d words of the line fit both outcomes", cancel_shared));
    cancel_index = -1;

    // The reset took the request back, so nothing is pending and writes go through.
    check_register('hc0);
    check_status();
  endtask

  task automatic test_cancel();
    real phases [4] = '{0.35, 1.1, 1.85, 2.6};
    int  loaded;
    line(400, 400);
    finish_line();
    source.noise = CANCEL_NOISE;
    cancel_active_set = -1;
    cancel_staged_set = -1;
    foreach (phases[p])
      for (int offset = 1; offset <= CANCEL_OFFSETS; offset++)
        cancel_case(phases[p], offset);
    loaded = 0;
    for (int offset = 1; offset <= CANCEL_OFFSETS; offset++) begin
      note($sformatf("ring reset cases on clk_q edge %0d: %0d loaded, %0d kept", offset,
                     cancel_loads[offset], cancel_keeps[offset]));
      loaded += cancel_loads[offset];
    end
    note($sformatf("ring reset cases: %0d, %0d loaded, %0d kept", cancel_cases, loaded,
                   cancel_cases - loaded));
  endtask

  // TEST MODE
  // Every clock is clk_f here, so ring bytes and ADC ports are taken on each clk_f edge.
  task automatic check_flags(bit [7:0] expected, string when);
    bit [7:0] value;
    wait_ns(60.0);
    ring_read('hc1, value);
    if (value != expected)
      report_error($sformatf("register C1 read %02h %s, expected %02h", value, when, expected));
  endtask

  // ADC ports for one clk_f cycle; returns the edge that samples them.
  task automatic strobe_f(bit valid, bit fire, output longint sampled);
    @(negedge clk_f);
    adc_valid = valid;
    adc_data = {next_junk(), next_junk(), next_junk()};
    fire_start = fire;
    fire_second = fire ? 1'b0 : 1'(next_junk());
    sampled = cycle + 1;
    @(negedge clk_f);
    adc_valid = 0;
    fire_start = 0;
  endtask

  longint fire_edge;
  event   fire_decision;

  // Strobes four and five cycles apart, which meet every divider phase, then an A firing on the
  // first strobe from the given one on whose edge is neither a clk_h nor a clk_q edge of the
  // divider. A clock left on the divider would miss that firing.
  task automatic fire_f(int strobes, output longint sampled);
    int  index;
    bit  fire;
    index = 0;
    fire = 0;
    while (!fire) begin
      repeat (2 + index % 2) @(negedge clk_f);
      fire = index >= strobes && phase_of(cycle + 2) % 2 == 1;
      if (fire) begin
        fire_edge = cycle + 2;
        -> fire_decision;
      end
      strobe_f(1, fire, sampled);
      index++;
    end
  endtask

  // A firing loads the pending apply, and 0xC0 is read with its third byte taken on the count-th
  // clk_f edge after the acknowledge edge.
  task automatic fire_read_pending(int strobes, int count);
    longint   sampled;
    longint   taken;
    bit [7:0] value;
    fork
      fire_f(strobes, sampled);
      begin
        @(fire_decision);
        taken = fire_edge + ACK_Q_EDGES + count;
        while (cycle < taken - 4)
          @(negedge clk_f);
        ring_read('hc0, value);
      end
    join
    acknowledged(time_of(sampled + ACK_Q_EDGES));
    if (ps(third_byte_edge) != ps(time_of(taken)))
      report_error($sformatf("bench: apply_pending read at %0.3f ns, planned at %0.3f ns",
                     third_byte_edge, time_of(taken)));
    note($sformatf("apply_pending read on clk_f edge %0d after the acknowledge edge: %0d", count,
                   value[0]));
    judge_register('hc0, value);
  endtask

  // Releases the core with div_sync, which test mode needs too, and checks core_in_reset on
  // both sides of it. Two strobes two edges apart find the release edge: the first is sampled on
  // it, and is ignored, or on the edge after, and is accepted, so the second then comes early.
  task automatic release_core_f(bit after_release);
    longint registered;
    longint first;
    longint sampled;
    check_flags(8'h20, "before div_sync");
    @(negedge clk_f);
    div_sync = 1;
    registered = cycle + 1;
    @(negedge clk_f);
    div_sync = 0;
    q_ref = registered + 2;
    first = registered + RELEASE_F_EDGES + after_release;
    while (cycle < first - 2)
      @(negedge clk_f);
    strobe_f(1, 0, sampled);
    if (sampled != first)
      report_error($sformatf("bench: release strobe on edge %0d, planned on %0d", sampled, first));
    strobe_f(1, 0, sampled);
    check_flags(after_release ? 8'h02 : 8'h00, after_release
                ? "after strobes on the edge after the release and two later"
                : "after strobes on the release edge and two later");
    core_running = 1;
  endtask

  // Only A firings are sent, so no envelope may come out.
  always @(negedge clk_f)
    if (test_mode && core_running && env_valid !== 1'b0)
      report_error($sformatf("env_valid %b in test mode", env_valid));

  task automatic test_testmode();
    bit [7:0] value;
    longint   sampled;

    // ring released first, both resets low since power-up
    repeat (12) @(posedge ring_clock);
    #1;
    ring_reset_release();
    repeat (3) @(posedge ring_clock);
    ring_read('hc2, value);
    beams = int'(value);
    note($sformatf("BEAMS %0d", beams));
    if (beams < 6 || beams > 8) begin
      report_error($sformatf("register C2 reads %0d beams", beams));
      beams = 8;
    end
    check_register('hc0);
    check_register('hc1);
    core_reset_low(8);
    release_core_f(0);

    // staging set written and read back
    write_set(standard_set(1));
    read_set();

    // an apply stays pending, and refuses writes, until a firing loads it
    ring_apply();
    check_register('hc0);
    ring_write(4, ~staging.delay[2][7:0]);
    check_register(4);
    wait_ns(100.0 * RING_PERIOD);
    check_register('hc0);

    // apply_pending on the first clk_f edge after the acknowledge edge, the firing on an edge
    // where the divider gives neither a clk_h nor a clk_q edge
    fire_read_pending(8, 1);
    check_register('hc0);
    check_flags(8'h00, "after the firing");
    ring_write(4, ~staging.delay[2][7:0]);
    check_register(4);

    // a strobe two clk_q cycles after an accepted one, then fire_start without adc_valid
    repeat (4) @(negedge clk_f);
    strobe_f(1, 0, sampled);
    strobe_f(1, 0, sampled);
    check_flags(8'h02, "after an early strobe");
    strobe_f(0, 1, sampled);
    check_flags(8'h03, "after fire_start without adc_valid");

    // a core reset clears the core flags and keeps the ring's
    core_reset_low(4);
    repeat (4) @(negedge clk_f);
    release_core_f(1);
    check_register('hc0);
    check_register('hc2);
    check_register(4);

    // apply_pending on the second and the fourth edge. A long run of samples after a firing
    // trips the design's decimator queue assertion in this mode, so a core reset comes between
    // the firings.
    ring_apply();
    check_register('hc0);
    fire_read_pending(8, PENDING_HELD_RING_EDGES);
    core_reset_low(4);
    repeat (4) @(negedge clk_f);
    release_core_f(0);
    ring_apply();
    check_register('hc0);
    fire_read_pending(8, PENDING_CLEAR_RING_EDGES);
    check_flags(8'h00, "after the last firing");
  endtask

  initial begin
    errors = 0;
    latency_count = 0;
    latency_value = 0;
    rate_min = -1;
    finishing = 0;
    q_known = 0;
    q_ref = 0;
    core_running = 0;
    release_cycle = -1;
    rst_rise_cycle = 0;
    drop_cycle = 0;
    check_on = 0;
    sync_slip = 0;
    adc_on = 0;
    adc_next = 0;
    last_valid_cycle = 0;
    quiet_until = 0;
    gap_next = 0;
    early_strobe = 0;
    early_fire = 0;
    fire_without_valid = 0;
    junk = 32'h2545_f491;
    request_live = 0;
    apply_drive_time = 0;
    apply_take_time = 0;
    ack_edge_time = 0;
    pending_held_until = 0;
    pending_clear_time = 0;
    cancel_from = 0;
    cancel_until = 0;
    third_byte_edge = 0;
    alternative = null;
    cancel_index = -1;
    cancel_either = 0;
    cancel_outcome = -1;
    cancel_shared = 0;
    cancel_cases = 0;
    write_refused = 0;
    ring_live = 0;
    ring_reset_cycle = 0;
    ring_release_cycle = 1 << 30;
    ring_run_cut = 0;
    ring_run_unsure = 0;
    loads = 0;
    words_checked = 0;
    saturated_words = 0;
    full_scale_words = 0;
    release_fire_on = 0;
    parity = 0;
    next_fire = 0;
    beams = 8;
    model = null;
    staging = rxc_reset_settings();
    foreach (staging_known[i])
      staging_known[i] = 0;
    foreach (ring_in_valid_seen[i])
      ring_in_valid_seen[i] = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    test_mode = test_name == "testmode";
    scan_en = 0;
    scan_in = 0;
    rst_n = 0;
    ring_rst_n = 0;
    div_sync = 0;
    adc_valid = 0;
    adc_data = 0;
    fire_start = 0;
    fire_second = 0;
    ring_in_valid = 0;
    ring_in_data = 0;
    source = new();
    source.noise = 3;
    ring_trace = $test$plusargs("trace_ring");
    fire_trace = $test$plusargs("trace_fire");
    note($sformatf("test %s, clk_f period %0.6f ns", test_name, period_f));
    sync_offset = 5;
    void'($value$plusargs("sync_offset=%d", sync_offset));
    if (sync_offset < 4) begin
      report_error($sformatf("sync_offset %0d is below the least 4 cycles", sync_offset));
      finish_run();
    end
    if (!(test_name inside {"workload", "divider", "intervals", "conflicts", "resets", "handshake", "apply", "delays", "saturation",
                          "testmode", "cancel"})) begin
      report_error($sformatf("unknown test %s", test_name));
      finish_run();
    end
    if (!test_mode)
      start_run(sync_offset);
    run_started = 1;
  end

  // Each test runs in a process of its own, which keeps the code that the
  // simulator generates for one process small enough to compile quickly.
  task automatic end_test();
    note($sformatf("%0d envelope words checked, %0d applies loaded", words_checked, loads));
    finish_run();
  endtask

  initial begin
    wait (run_started);
    if (test_name == "workload") begin
      test_workload();
      end_test();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "divider") begin
      test_divider();
      end_test();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "intervals") begin
      test_intervals();
      end_test();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "conflicts") begin
      test_conflicts();
      end_test();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "resets") begin
      test_resets();
      end_test();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "handshake") begin
      test_handshake();
      end_test();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "apply") begin
      test_apply();
      end_test();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "delays") begin
      test_delays();
      end_test();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "saturation") begin
      test_saturation();
      end_test();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "cancel") begin
      test_cancel();
      end_test();
    end
  end

  initial begin
    wait (run_started);
    if (test_name == "testmode") begin
      test_testmode();
      end_test();
    end
  end

endmodule
