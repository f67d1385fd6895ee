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
  localparam real    WATCHDOG_NS = 4.0e6;
  localparam int     TIMED_START = 40;
  localparam int     TIMED_DEPTH = 55;
  localparam int     HEADER_Q_EDGES = 4;        // clk_q periods from an apply header to a firing that must load it
  localparam real    CANCEL_GUARD = 0.1;        // ns before the third clk_ring edge left to either outcome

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
  int    error_limit;
  int    latency_count;
  int    latency_value;
  int    rate_min;
  bit    finishing;

  function automatic void report_error(string message);
    errors++;
    $display("%0.1f ns ERROR %s", $realtime, message);
    if (errors >= error_limit)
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
  rxcorr_model steady;                          // the same line with its new mask in force before it
  rxcorr_model staged;                          // the line after a core release, had it loaded the staging set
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
  int      cancel_rule;                         // 1 must load, 0 must keep, 2 either
  realtime cancel_sampled;                      // clk_q edge that sampled its fire_start
  int      cancel_outcome;                      // 1 loaded, 0 kept, -1 not yet told
  int      cancel_shared;                       // words that fit both outcomes

  // Line fired in the first clk_q cycle after a core release
  bit      release_staged;                      // run a staged model from the next release
  int      release_line;
  int      release_judged;
  int      release_misfits;
  int      release_staged_misfits;
  int      release_shared;                      // judged words that both sets give alike
  string   release_misfit;

  // SETTINGS: STAGING, APPLY HANDSHAKE
  rxc_settings_t staging;
  bit          staging_known [131];            // 0x00 to 0x81, then 0x82 at 130
  bit          mute_clear_due;                  // a ring release still owes the mute clear
  bit          request_live;
  realtime     apply_drive_time;
  realtime     apply_take_time;
  realtime     ack_edge_time;
  realtime     pending_held_until;
  realtime     pending_clear_time;
  realtime     cancel_from;                     // a ring reset takes back a pending request
  realtime     cancel_until;                    // and the core holds it from this clk_q edge
  bit          cancel_pending;                  // an apply was pending at that fall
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

  // Outcome allowed for a firing after a ring reset with an apply pending, coded as in request_state.
  // An apply whose header is old enough still loads at a firing sampled ahead of the third clk_ring
  // edge after the fall. Edges within CANCEL_GUARD of that clk_ring edge are left to either outcome,
  // so that a zero-delay race between the two clocks cannot decide the case.
  function automatic int cancel_rule_at(realtime sampled);
    realtime taken_back;
    int      request;
    request = request_state(sampled);
    if (request != 2 || !cancel_pending)
      return request;
    taken_back = ring_edge_after(cancel_from, CANCEL_RING_EDGES);
    if (ps(sampled) < ps(taken_back - CANCEL_GUARD)
        && ps(apply_take_time) <= ps(sampled - HEADER_Q_EDGES * period_q))
      return 1;
    return 2;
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
      if (release_staged) begin
        staged = new model;
        staged.active = staging;
        release_line = model.line + 1;
        release_staged = 0;
      end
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
      cancel_sampled = time_of(cycle + 4);
      cancel_rule = cancel_rule_at(cancel_sampled);
      model.q_cycle(valid, data, fire, second, 1, staging);
      alternative.q_cycle(valid, data, fire, second, 0, staging);
      if (staged != null)
        staged.q_cycle(valid, data, fire, second, 1, staging);
    end else begin
      if (fire && valid && request == 2)
        report_error($sformatf("bench: firing at sample %0d cannot tell whether the apply loads", index));
      model.q_cycle(valid, data, fire, second, request == 1, staging);
      if (alternative != null)
        alternative.q_cycle(valid, data, fire, second, request == 1, staging);
      if (steady != null)
        steady.q_cycle(valid, data, fire, second, request == 1, staging);
      if (staged != null)
        staged.q_cycle(valid, data, fire, second, request == 1, staging);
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

  // MASK CHANGE AT A LINE BOUNDARY
  // Words of the line whose A firing loads a new mask, against the same line with that mask in
  // force for longer than the data path's history. Only depths up to each beam's bound may differ.
  int steady_line;
  int steady_bound [8];
  int steady_last [8];                          // last depth of each beam that differed, or -1
  int steady_differing;

  function automatic void judge_steady(rxc_envelope_t word, rxc_envelope_t other);
    if (other.line != word.line || other.depth != word.depth || other.beam != word.beam) begin
      report_error($sformatf("bench: steady model gave line %0d depth %0d beam %0d for line %0d depth %0d beam %0d",
                     other.line, other.depth, other.beam, word.line, word.depth, word.beam));
      return;
    end
    if (word.line != steady_line || env_data == 16'(other.value))
      return;
    steady_differing++;
    if (word.depth > steady_last[word.beam])
      steady_last[word.beam] = word.depth;
    if (word.depth > steady_bound[word.beam])
      report_error($sformatf("line %0d depth %0d beam %0d: data %0d, the line with the new mask throughout gives %0d",
                     word.line, word.depth, word.beam, env_data, other.value));
  endfunction

  // RELEASE LINE AGAINST BOTH SETS
  // Depths below RELEASE_DEPTH still take samples from before the release into the FIR, the
  // correlator or the decimator filter, so they are judged on beam and first only. A release
  // firing that may load the staged set reaches further back by its longest delay.
  localparam int RELEASE_DEPTH = 40;

  int release_depth = RELEASE_DEPTH;

  function automatic int staged_release_depth();
    int longest;
    longest = 0;
    for (int e = 0; e < 8 * beams; e++)
      if (rxc_delay_samples(staging.delay[e]) > longest)
        longest = rxc_delay_samples(staging.delay[e]);
    return RELEASE_DEPTH + (longest + 1) / 2;
  endfunction

  function automatic void judge_release(rxc_envelope_t word, rxc_envelope_t other);
    bit fits;
    if (other.line != word.line || other.depth != word.depth || other.beam != word.beam)
      report_error($sformatf("bench: staged model gave line %0d depth %0d beam %0d for line %0d depth %0d beam %0d",
                     other.line, other.depth, other.beam, word.line, word.depth, word.beam));
    if (word.depth < release_depth)
      word.known = 0;
    fits = word_fits(word);
    if (word.depth >= release_depth) begin
      release_judged++;
      if (other.value == word.value)
        release_shared++;
      if (!word_fits(other))
        release_staged_misfits++;
    end
    if (fits)
      return;
    release_misfits++;
    if (release_misfits == 1)
      release_misfit = $sformatf("depth %0d beam %0d: expected data %0d, staged set %0d, seen beam %0d first %0d data %0d",
                                 word.depth, word.beam, word.value, other.value, env_beam, env_first,
                                 env_data);
  endfunction

  function automatic void sample_q(longint launched);
    rxc_envelope_t word;
    rxc_envelope_t kept;
    rxc_envelope_t other;
    bit            judge;
    if (!check_on || model == null)
      return;
    if (!core_running && launched >= drop_cycle && model.out_q.size() != 0) begin
      note($sformatf("core reset drops %0d envelope words", model.out_q.size()));
      model.out_q.delete();
      if (alternative != null)
        alternative.out_q.delete();
      if (staged != null)
        staged.out_q.delete();
    end
    if (env_valid) begin
      if (model.out_q.size() == 0) begin
        report_error($sformatf("env_valid outside a line: beam %0d data %0d first %0d", env_beam,
                       env_data, env_first));
        return;
      end
      word = model.out_q.pop_front();
      judge = 1;
      if (alternative != null) begin
        kept = alternative.out_q.pop_front();
        if (staged != null && word.line == release_line && word.depth < release_depth) begin
          word.known = 0;
          kept.known = 0;
        end
        judge = settle_outcome(word, kept, word);
      end
      if (steady != null)
        judge_steady(word, steady.out_q.pop_front());
      if (staged != null) begin
        other = staged.out_q.pop_front();
        if (word.line == release_line) begin
          judge_release(word, other);
          judge = 0;
        end
      end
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
        if (steady != null)
          void'(steady.out_q.pop_front());
        if (staged != null)
          void'(staged.out_q.pop_front());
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
  bit [7:0] ring_in_data_seen [64];
  rxc_frame_status frame_status;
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
    ring_in_data_seen[ring_cycle % 64] = ring_in_data;
    valid = ring_in_valid_seen[(ring_cycle + 63) % 64];
    previous = ring_in_valid_seen[(ring_cycle + 62) % 64];
    in_reset = ring_cycle >= ring_reset_cycle + 3 && ring_cycle <= ring_release_cycle;
    frame_status.ring_edge(in_reset, ring_cycle == ring_release_cycle, valid,
                           ring_in_data_seen[(ring_cycle + 63) % 64]);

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
  // The ring reset clears the mute staging register on the third clk_ring edge after ring_rst_n
  // rises, the first after the ring leaves reset, and leaves the other staging registers alone.
  // It is not cleared while the reset is asserted, so a firing in the cancel window loads the mask.
  function automatic void clear_mute_staging();
    mute_clear_due = 0;
    staging.mute = 0;
    staging_known[130] = 1;
  endfunction

  always @(posedge ring_rst_n)
    mute_clear_due = 1;

  always @(negedge ring_clock)
    if (mute_clear_due && ring_cycle == ring_release_cycle + 1)
      clear_mute_staging();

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
    end else if (address == 'h82) begin
      // The write's data byte is taken after the clear that the last ring release still owes.
      if (mute_clear_due)
        clear_mute_staging();
      staging.mute = value;
      staging_known[130] = 1;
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
    end else if (address == 'h82) begin
      value = staging.mute;
      if (!staging_known[130])
        mask = 8'h00;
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
    else if (address == STATUS_ADDRESS) begin
      value = frame_status.value();
      mask = frame_status.mask();
    end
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
    check_register(STATUS_ADDRESS);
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
    core_reset_assert();
    repeat (low_cycles) @(negedge clk_f);
    rst_n = 1;
    rst_rise_cycle = cycle;
  endtask

  function automatic void core_reset_assert();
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
  endfunction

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
    cancel_pending = 0;
    if (!with_core && (request_live || $realtime < pending_clear_time)) begin
      cancel_from = $realtime;
      cancel_until = cancel_edge($realtime);
      cancel_pending = request_live;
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

    release_sweep();
    late_release_sweep();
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
    ring_write('h83, 8'hff);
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
    check_register('h83);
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

    // restore the standard set, with no channel muted, then a timed line
    ring_write('h82, 8'h00);
    check_register('h82);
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
  // weights, the shift and the mute mask.
  function automatic rxc_settings_t cancel_set(int which);
    rxc_settings_t settings;
    settings = standard_set(which + 1);
    for (int c = 0; c < 8; c++)
      settings.delay[c] = 9'(4 * (2 + 3 * c) + which + 1);
    settings.shift = which == 0 ? 3'd1 : 3'd4;
    settings.mute = which == 0 ? 8'h21 : 8'h84;
    return settings;
  endfunction

  // An A firing sampled on the offset-th clk_q edge after ring_rst_n falls, with an apply pending,
  // then a B firing, both checked against whichever outcome the envelope shows, and that outcome
  // against the edge's rule. ring_rst_n falls 1 ns after a clk_ring edge whose third successor
  // lies about phase ns before a clk_q edge.
  // With mute set the set's mask is staged too; the ring reset clears it, so it is written again
  // before every apply.
  task automatic cancel_case(real phase, int offset, bit mute = 0);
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
    if (mute)
      ring_write('h82, cancel_set(cancel_staged_set).mute);
    ring_apply();
    check_register('hc0);
    wait_ns(APPLY_TO_FIRE);

    // a ring edge at the wanted phase, and the next ADC strobe moved onto the wanted clk_q edge
    next_slot();
    index = next_fire;
    wait_sample(index);
    ring_edge = ring_edge_after($realtime + 1.0, 1);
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
    cancel_pending = request_live;
    if (!cancel_pending)
      report_error("bench: no apply pending ahead of the ring reset");
    edges = int'((q_edge_after(cancel_until - 0.001) - first_q) / 4) + 1;
    cancel_index = index;
    cancel_rule = 2;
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
    note($sformatf("ring reset case: phase %0.3f ns, firing on clk_q edge %0d, %0.3f ns before the third clk_ring edge, header %0.1f ns before, cancel edge %0d, rule %0s: %0s, %0d words fit both",
                   seen_phase, offset, taken_back - cancel_sampled, cancel_sampled - apply_take_time,
                   edges, cancel_rule == 1 ? "load" : cancel_rule == 0 ? "keep" : "either",
                   cancel_outcome == 1 ? "loaded" : cancel_outcome == 0 ? "kept" : "not told",
                   cancel_shared));
    if (cancel_outcome == 1 && cancel_rule == 0)
      report_error($sformatf("firing on clk_q edge %0d after ring_rst_n fell loaded the apply, cancelled from edge %0d",
                     offset, edges));
    if (cancel_outcome == 0 && cancel_rule == 1)
      report_error($sformatf("firing on clk_q edge %0d after ring_rst_n fell, %0.3f ns before the third clk_ring edge, kept the previous set instead of loading the staged one",
                     offset, taken_back - cancel_sampled));
    if (cancel_shared != 0)
      report_error($sformatf("bench: %0d words of the line fit both outcomes", cancel_shared));
    cancel_index = -1;

    // The reset took the request back, so nothing is pending and writes go through.
    check_register('hc0);
    if (mute)
      check_register('h82);
    check_status();
  endtask

  // FIRST CYCLE AFTER A RING RESET
  // A ring reset alone with the core running, then an apply or a write whose header is in the
  // first clk_ring cycle after the ring's release. The apply loads at the first firing after the
  // apply window, and the write is accepted.
  localparam int FIRST_CYCLE_CASES = 8;

  int first_cycle_loads;
  int first_cycle_writes;

  task automatic first_cycle_case(int index);
    realtime take;
    int      address;
    int      loads_before;
    bit      apply;
    apply = index % 2 == 0;
    if (apply)
      write_small_set(standard_set(index / 2 % 3 + 1));

    // the release edge follows the return, and the header is taken on the edge after it
    ring_reset_low(8);
    take = ring_edge_after($realtime, 2);
    loads_before = loads;
    if (apply) begin
      ring_apply();
      if (!request_live || ps(apply_take_time) != ps(take))
        report_error("bench: the apply header was not taken in the first clk_ring cycle after the release");
      check_register('hc0);
      wait_ns(APPLY_TO_FIRE);
      line(400, 400, 0);
      finish_line();
      if (loads != loads_before + 1)
        report_error("bench: the firing after the apply window did not load the apply");
      first_cycle_loads++;
    end else begin
      address = 2 * (8 + index);
      ring_write(address, ~staging.delay[address / 2][7:0]);
      if (ps(third_byte_edge) != ps(take + 2.0 * RING_PERIOD))
        report_error("bench: the write's header was not in the first clk_ring cycle after the release");
      check_register(address);
      first_cycle_writes++;
    end
    check_register('hc0);
    note($sformatf("first cycle case: %s, header taken %0.3f ns before a clk_q edge",
                   apply ? "an apply that the next line loads" : "a write that is read back",
                   time_of(q_edge_after(take)) - take));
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

    for (int index = 0; index < FIRST_CYCLE_CASES; index++)
      first_cycle_case(index);
    $display("SUMMARY first cycle after a ring reset: %0d applies loaded at the next line, %0d writes accepted",
             first_cycle_loads, first_cycle_writes);
  endtask

  // CORE RELEASE SWEEP
  // Both resets at their least lengths, with rst_n falling at each phase of the clk_ring period,
  // and an A firing in the first clk_q cycle after the core's release. Whatever the handshake
  // held before, that line must run with the reset set.
  localparam int  SWEEP_INTERVAL = 128;
  localparam int  SWEEP_CLEARANCE_PS = 20;      // reset edges keep this far from clk_f rising edges

  int sweep_cases;
  int sweep_failed;

  function automatic bit clear_of_clk_f(realtime at);
    longint offset;
    offset = ((ps(at) - ps(edge_time)) % ps(period_f) + ps(period_f)) % ps(period_f);
    return offset >= SWEEP_CLEARANCE_PS && offset <= ps(period_f) - SWEEP_CLEARANCE_PS;
  endfunction

  task automatic wait_until(realtime at);
    if (at > $realtime)
      #(at - $realtime);
  endtask

  // rst_n falls lead ns before a clk_ring edge, and ring_rst_n falls ahead ns before it (0 for
  // both together). With pending set an apply waits at the fall; otherwise the toggles have
  // settled after the last case's load and 0x80 has been written since.
  task automatic release_case(real lead, real ahead, bit pending);
    realtime ring_edge;
    realtime core_fall;
    realtime ring_fall;
    realtime released;
    string   name;

    // handshake state
    ring_write('h80, pending ? 8'h03 : 8'h06);
    if (pending) begin
      ring_apply();
      check_register('hc0);
      wait_ns(APPLY_TO_FIRE);
    end

    // fall times, each clear of the clk_f rising edges
    ring_edge = ring_edge_after($realtime + ahead + lead + 1.0, 1);
    forever begin
      core_fall = ring_edge - lead;
      ring_fall = core_fall - ahead;
      if (clear_of_clk_f(core_fall) && clear_of_clk_f(ring_fall)
          && clear_of_clk_f(ring_fall + 8.0 * RING_PERIOD))
        break;
      ring_edge = ring_edge_after(ring_edge, 1);
    end

    // rst_n low for 4 clk_f cycles and div_sync on the fourth edge after its rise, ring_rst_n
    // low for 8 clk_ring cycles. The core reset cancels the apply too, so no cancel window of
    // the ring reset outlives it.
    release_fire = bare(0);
    release_fire_on = 1;
    release_staged = 1;
    quiet_until = 0;
    release_judged = 0;
    release_misfits = 0;
    release_staged_misfits = 0;
    release_shared = 0;
    wait_until(ring_fall);
    ring_reset_assert(ahead == 0);
    wait_until(core_fall);
    core_reset_assert();
    cancel_from = 0;
    cancel_until = 0;
    wait_ns(4.0 * period_f);
    rst_n = 1;
    rst_rise_cycle = cycle;
    pulse_div_sync(4);
    released = time_of(release_cycle);
    wait_until(ring_fall + 8.0 * RING_PERIOD);
    ring_reset_release();
    wait_release();
    plan_fire(SWEEP_INTERVAL, bare(1));
    plan_fire(2 * SWEEP_INTERVAL, bare(0));
    next_fire = 2 * SWEEP_INTERVAL;

    // nothing pending and no flag once both resets have settled
    wait_ns(RESET_SETTLE);
    check_register('hc0);
    wait_sample(SWEEP_INTERVAL + 1);
    check_status();

    // a later apply loads at the closing firing
    ring_write('h80, 8'h09);
    ring_apply();
    check_register('hc0);
    wait_sample(2 * SWEEP_INTERVAL + 1);
    if (request_live)
      report_error("bench: the closing firing did not load the apply");
    wait_until(pending_clear_time);
    check_register('hc0);
    drain();
    staged = null;

    sweep_cases++;
    name = $sformatf("rst_n %0.2f ns before a clk_ring edge, %s, %s", lead,
                     ahead == 0.0 ? "ring_rst_n with it" : $sformatf("ring_rst_n %0.0f ns before it", ahead),
                     pending ? "apply pending" : "toggles settled");
    note($sformatf("release sweep: %s, core released %0.1f ns after ring_rst_n fell: %0d words judged, %0d differ from the reset set, %0d from the staged set",
                   name, released - ring_fall, release_judged, release_misfits, release_staged_misfits));
    if (release_judged == 0 || release_shared * 10 > release_judged)
      report_error($sformatf("bench: release sweep, %s: %0d of %0d judged words are alike under both sets",
                     name, release_shared, release_judged));
    if (release_misfits != 0) begin
      sweep_failed++;
      report_error($sformatf("release sweep, %s: the line fired at the release does not run with the reset set, %0d words differ from it and %0d from the staged set; first at %s",
                     name, release_misfits, release_staged_misfits, release_misfit));
    end
  endtask

  // rst_n with ring_rst_n at 0.5 ns steps, then rst_n early, midway and late in a running ring
  // reset at 1 ns steps. The two late places put the core's release about 5 ns before and 4 ns
  // after the rise of ring_rst_n.
  task automatic release_sweep();
    real ahead [5] = '{0.0, 4.0, 25.0, 46.0, 55.0};
    real step;
    int  noise;
    noise = source.noise;
    source.noise = CANCEL_NOISE;
    foreach (ahead[i]) begin
      step = i == 0 ? 0.5 : 1.0;
      for (int k = 0; k * step < RING_PERIOD; k++) begin
        release_case(step / 2.0 + k * step, ahead[i], 1);
        release_case(step / 2.0 + k * step, ahead[i], 0);
      end
    end
    source.noise = noise;
    $display("SUMMARY release sweep: %0d cases, %0d with the reset set", sweep_cases,
             sweep_cases - sweep_failed);
  endtask

  // LATE RELEASE SWEEP
  // rst_n falls late in a running ring reset, from 60 ns after ring_rst_n up to the edge on which
  // the ring leaves reset, with the toggles at 1 or an apply pending. One ring access, a write, a
  // read of 0xC0 or an apply in turn, has its header in the first clk_ring cycle after the ring's
  // release, and the firing in the first clk_q cycle after the core's release is judged as in the
  // release sweep.
  localparam real LATE_FIRST = 60.0;            // ns after ring_rst_n falls
  localparam real LATE_FINE = 70.0;             // fine steps from here up to the ring's release
  localparam real LATE_COARSE_STEP = 1.0;
  localparam real LATE_FINE_STEP = 0.25;
  localparam int  LATE_ADDRESS = 16;            // delay registers of beam 1 take the writes
  localparam int  LATE_WRITE = 0;
  localparam int  LATE_READ = 1;
  localparam int  LATE_APPLY = 2;

  // Outcomes of an apply taken in the first cycle: 0 cancelled with no load, 1 loaded by the
  // firing in the first clk_q cycle after the core's release, 2 loaded by the next firing.
  string    late_access_name [3] = '{"write", "read of C0", "apply"};
  string    late_outcome_name [3] = '{"cancelled with no load", "loaded by the release firing",
                                      "loaded by the next firing"};
  bit       late_toggles_odd;                   // both toggles stand at 1
  realtime  late_take;                          // clk_ring edge that takes the access's header
  bit [2:0] late_allowed;                       // outcomes that the apply may have, by code
  int       late_cases;
  int       late_failed;
  int       late_accesses [3];
  int       late_outcomes [3];

  // The core can still take the toggle in reset up to its release edge, the release firing loads
  // an apply from three clk_q edges before the release up to one clk_q cycle after its sampling
  // edge, and an apply that it leaves is loaded by the next firing. Each bound is widened by
  // CANCEL_GUARD so that no zero-delay race between clk_ring and clk_q decides a case.
  function automatic bit [2:0] apply_outcomes(realtime take, realtime released);
    real      q_cycle;
    bit [2:0] allowed;
    q_cycle = test_mode ? period_f : period_q;
    allowed[0] = ps(take) < ps(released + CANCEL_GUARD);
    allowed[1] = ps(take) >= ps(released - 3.0 * q_cycle - CANCEL_GUARD)
                 && ps(take) <= ps(released + 2.0 * q_cycle + CANCEL_GUARD);
    allowed[2] = ps(take) >= ps(released - CANCEL_GUARD);
    return allowed;
  endfunction

  // Before div_sync is registered the release lies at least 30 clk_f cycles ahead.
  function automatic bit [2:0] late_rule();
    if (release_cycle < 0)
      return 3'b001;
    return apply_outcomes(late_take, time_of(release_cycle));
  endfunction

  function automatic string outcome_list(bit [2:0] allowed);
    string text;
    text = "";
    for (int i = 0; i < 3; i++)
      if (allowed[i])
        text = {text, text == "" ? "" : " or ", late_outcome_name[i]};
    return text;
  endfunction

  // An apply header for this slice in the next ring cycle, with nothing booked until its edge:
  // the core may be in reset. An apply that only the next firing can load is booked there.
  task automatic late_apply_header();
    @(posedge ring_clock);
    #1;
    ring_in_valid = 1;
    ring_in_data = 8'h40;
    @(posedge ring_clock);
    if (ps($realtime) != ps(late_take))
      report_error($sformatf("bench: apply header taken at %0.3f ns, planned at %0.3f ns", $realtime,
                             late_take));
    late_allowed = late_rule();
    if (late_allowed == 3'b100) begin
      request_live = 1;
      apply_drive_time = $realtime - RING_PERIOD + 1.0;
      apply_take_time = $realtime;
    end
    #1;
    ring_in_valid = 0;
    ring_in_data = next_junk();
    #3;
    if (ring_out_valid !== 1'b1 || ring_out_data != 8'h4f)
      report_error($sformatf("apply header came out as valid %b data %02h", ring_out_valid,
                             ring_out_data));
  endtask

  // The access from the edge before the ring's release; an apply is followed by a read of 0xC0
  // after one idle cycle.
  task automatic late_access(int access, int address, output bit [7:0] value);
    if (access == LATE_WRITE) begin
      ring_write(address, ~staging.delay[address / 2][7:0]);
      if (ps(third_byte_edge) != ps(late_take + 2.0 * RING_PERIOD))
        report_error("bench: the write's header was not in the first clk_ring cycle after the release");
    end else if (access == LATE_READ) begin
      ring_read('hc0, value);
      if (ps(third_byte_edge) != ps(late_take + 2.0 * RING_PERIOD))
        report_error("bench: the read's header was not in the first clk_ring cycle after the release");
    end else begin
      late_apply_header();
      ring_read('hc0, value);
    end
  endtask

  // The read of 0xC0 in the first cycle finds nothing pending and nothing refused, and the one
  // after an apply finds it pending unless the core can have taken or loaded it by then.
  function automatic void judge_first_read(int access, bit [7:0] value, string name);
    if (access == LATE_READ && value != 8'h00)
      report_error($sformatf("late release, %s: register C0 read %02h in the first clk_ring cycle after the release, expected 00",
                             name, value));
    if (access == LATE_APPLY && late_allowed == 3'b100 && value != 8'h01)
      report_error($sformatf("late release, %s: register C0 read %02h right after the apply, expected 01",
                             name, value));
    if (access == LATE_APPLY && value[7:1] != 0)
      report_error($sformatf("late release, %s: register C0 read %02h right after the apply, expected 00 or 01",
                             name, value));
  endfunction

  // 0xC0 once both resets have settled: 0 after a write or a read, and after an apply 1 exactly
  // when it waits for the next firing. Returns the apply's outcome when the read tells it, else -1.
  function automatic int judge_settled_read(int access, bit [7:0] value, string name);
    if (access != LATE_APPLY) begin
      if (value != 8'h00)
        report_error($sformatf("late release, %s: register C0 read %02h after the release, expected 00",
                               name, value));
      return -1;
    end
    if (value[7:1] != 0)
      report_error($sformatf("late release, %s: register C0 read %02h after the release, expected 00 or 01",
                             name, value));
    if (!value[0]) begin
      request_live = 0;
      return -1;
    end

    // Pending: the release firing kept the previous set and the next firing loads.
    if (alternative != null) begin
      model = alternative;
      alternative = null;
    end
    cancel_index = -1;
    if (!request_live) begin
      request_live = 1;
      apply_drive_time = late_take - RING_PERIOD + 1.0;
      apply_take_time = late_take;
    end
    return 2;
  endfunction

  task automatic late_toggles_to_one();
    ring_apply();
    check_register('hc0);
    wait_ns(APPLY_TO_FIRE);
    single(0, 64);
    if (request_live)
      report_error("bench: the firing did not load the apply that sets the toggles");
    late_toggles_odd = 1;
  endtask

  // rst_n falls delay ns after ring_rst_n, which is low for 8 clk_ring cycles from 1 ns after a
  // clk_ring edge. Both resets keep their least lengths, as in the release sweep.
  task automatic late_case(real delay, bit pending, int access);
    realtime  ring_edge;
    realtime  ring_fall;
    realtime  core_fall;
    realtime  rise;
    realtime  released;
    bit [7:0] first_value;
    bit [7:0] value;
    int       address;
    int       outcome;
    int       interval;
    int       errors_before;
    string    name;

    errors_before = errors;
    name = $sformatf("rst_n %0.3f ns after ring_rst_n, %s, %s", delay,
                     pending ? "apply pending" : "toggles at 1", late_access_name[access]);
    if (!late_toggles_odd)
      late_toggles_to_one();

    // handshake state
    ring_write('h80, pending ? 8'h03 : 8'h06);
    if (pending) begin
      ring_apply();
      check_register('hc0);
      wait_ns(APPLY_TO_FIRE);
    end

    // fall and rise times, each clear of the clk_f rising edges
    ring_edge = ring_edge_after($realtime + 1.0, 1);
    forever begin
      ring_fall = ring_edge + 1.0;
      core_fall = ring_fall + delay;
      rise = ring_fall + 8.0 * RING_PERIOD;
      if (clear_of_clk_f(ring_fall) && clear_of_clk_f(core_fall) && clear_of_clk_f(rise))
        break;
      ring_edge = ring_edge_after(ring_edge, 1);
    end
    late_take = ring_edge_after(rise, 3);

    release_fire = bare(0);
    release_fire_on = 1;
    release_staged = 1;
    quiet_until = 0;
    release_judged = 0;
    release_misfits = 0;
    release_staged_misfits = 0;
    release_shared = 0;
    late_allowed = 0;
    address = LATE_ADDRESS + 2 * (late_cases % 8);
    first_value = 0;
    fork
      begin
        wait_until(ring_fall);
        ring_reset_assert(0);
        wait_until(rise);
        ring_reset_release();
        late_access(access, address, first_value);
      end
      begin
        wait_until(core_fall);
        core_reset_assert();
        cancel_from = 0;
        cancel_until = 0;
        wait_ns(4.0 * period_f);
        rst_n = 1;
        rst_rise_cycle = cycle;
        pulse_div_sync(4);

        // An apply that the release firing may load runs both outcomes until the envelope tells.
        if (access == LATE_APPLY) begin
          late_allowed = late_rule();
          if (late_allowed[1]) begin
            cancel_index = 0;
            cancel_outcome = -1;
            cancel_shared = 0;
            release_depth = staged_release_depth();
          end
        end
      end
    join
    released = time_of(release_cycle);
    judge_first_read(access, first_value, name);

    // a longer line where the release firing may load, whose early depths are not judged
    interval = release_depth > RELEASE_DEPTH ? 2 * SWEEP_INTERVAL : SWEEP_INTERVAL;
    wait_release();
    plan_fire(interval, bare(1));
    plan_fire(2 * interval, bare(0));
    next_fire = 2 * interval;

    // both resets settled
    wait_ns(RESET_SETTLE);
    ring_read('hc0, value);
    outcome = judge_settled_read(access, value, name);
    if (access == LATE_WRITE)
      check_register(address);
    wait_sample(interval + 1);
    check_status();

    // a later apply loads at the closing firing
    ring_write('h80, 8'h09);
    ring_apply();
    check_register('hc0);
    wait_sample(2 * interval + 1);
    if (request_live)
      report_error("bench: the closing firing did not load the apply");
    wait_until(pending_clear_time);
    check_register('hc0);
    drain();
    staged = null;
    release_depth = RELEASE_DEPTH;

    // the apply's outcome against its rule
    if (access == LATE_APPLY && outcome < 0) begin
      outcome = 0;
      if (cancel_index == 0) begin
        if (cancel_outcome < 0) begin
          report_error($sformatf("late release, %s: no envelope word told the apply's outcomes apart",
                                 name));
          alternative = null;
        end else if (cancel_outcome == 1) begin
          outcome = 1;
          loads++;
        end
      end
    end
    cancel_index = -1;
    if (access == LATE_APPLY) begin
      late_outcomes[outcome]++;
      if (!late_allowed[outcome])
        report_error($sformatf("late release, %s: the apply was %s, header taken %0.3f ns after the core's release, which allows %s",
                               name, late_outcome_name[outcome], late_take - released,
                               outcome_list(late_allowed)));
    end

    // the line fired at the release
    note($sformatf("late release: %s, core released %0.1f ns and header taken %0.1f ns after ring_rst_n fell%s: %0d words judged, %0d differ from the %s set, %0d from the staged set",
                   name, released - ring_fall, late_take - ring_fall,
                   access == LATE_APPLY ? {", ", late_outcome_name[outcome]} : "", release_judged,
                   release_misfits, outcome == 1 ? "staged" : "reset", release_staged_misfits));
    if (release_judged == 0 || (outcome != 1 && release_shared * 10 > release_judged))
      report_error($sformatf("bench: late release, %s: %0d of %0d judged words are alike under both sets",
                             name, release_shared, release_judged));
    if (release_misfits != 0)
      report_error($sformatf("late release, %s: the line fired at the release does not run with the %s set, %0d words differ from it; first at %s",
                             name, outcome == 1 ? "staged" : "reset", release_misfits, release_misfit));
    late_cases++;
    late_accesses[access]++;
    if (errors != errors_before)
      late_failed++;
    late_toggles_odd = access != LATE_APPLY;
  endtask

  // Each place is run with an apply pending and with the toggles at 1, on different accesses.
  task automatic late_place(real delay, int place);
    late_case(delay, 1, (place + 1) % 3);
    late_case(delay, 0, place % 3);
  endtask

  // 1 ns steps from 60 ns after ring_rst_n falls, then 0.25 ns steps from 10 ns before its rise
  // up to the ring's release edge, 99 ns after the fall. No place lies on a clk_ring edge or on
  // the rise.
  task automatic late_release_sweep();
    real released_after;
    int  noise;
    int  place;
    noise = source.noise;
    source.noise = CANCEL_NOISE;
    released_after = 10.0 * RING_PERIOD - 1.0;
    late_toggles_odd = 1;                       // one apply since the last case's resets
    place = 0;
    for (int k = 0; LATE_FIRST + (k + 0.5) * LATE_COARSE_STEP < LATE_FINE; k++)
      late_place(LATE_FIRST + (k + 0.5) * LATE_COARSE_STEP, place++);
    for (int k = 0; LATE_FINE + (k + 0.5) * LATE_FINE_STEP < released_after; k++)
      late_place(LATE_FINE + (k + 0.5) * LATE_FINE_STEP, place++);
    source.noise = noise;
    $display("SUMMARY late release sweep: %0d cases at %0d places, %0d writes, %0d reads of C0, %0d applies (%0d cancelled, %0d loaded by the release firing, %0d by the next firing), %0d failed",
             late_cases, place, late_accesses[LATE_WRITE], late_accesses[LATE_READ],
             late_accesses[LATE_APPLY], late_outcomes[0], late_outcomes[1], late_outcomes[2],
             late_failed);
  endtask

  // CHANNEL MUTE
  localparam int MUTE_NOISE = 100;

  task automatic mute_line(bit [7:0] mask);
    ring_write('h82, mask);
    check_register('h82);
    apply_and_wait();
    line(400, 400, 0);
    finish_line();
  endtask

  // Only the mask is staged, and the line's A firing loads it. Noise before the firing lets the
  // old mask show in the history.
  task automatic mask_change_line(bit [7:0] mask);
    bit [7:0] changed;
    int       noise;
    if (staging.delay != model.active.delay || staging.weights != model.active.weights
        || staging.shift != model.active.shift)
      report_error("bench: the staged set differs from the active one beyond the mask");
    ring_write('h82, mask);
    changed = mask ^ model.active.mute;
    noise = source.noise;
    source.noise = MUTE_NOISE;

    // a model that has had the new mask since 200 samples before the firing
    next_slot();
    if (next_fire < model.samples + 200)
      next_fire = model.samples + 200;
    steady = new model;
    steady.active.mute = mask;
    steady_line = model.line + 1;
    steady_differing = 0;
    for (int b = 0; b < 8; b++) begin
      steady_last[b] = -1;
      steady_bound[b] = 32;
      for (int c = 0; c < 8; c++)
        if (changed[c] && model.active.delay[8 * b + c] % 4 != 0)
          steady_bound[b] = 33;
    end

    apply_and_wait();
    line(1024, 1024, 0);
    finish_line();
    steady = null;
    source.noise = noise;
    for (int b = 0; b < beams; b++)
      note($sformatf("mask change, beam %0d: last depth that differs %0d, bound %0d", b,
                     steady_last[b], steady_bound[b]));
    if (steady_differing == 0)
      report_error("bench: no depth of the line showed the old mask");
  endtask

  task automatic test_mute();
    bit [7:0] value;
    bit [7:0] patterns [4] = '{8'hff, 8'h00, 8'ha5, 8'h5a};
    real      phases [2] = '{0.35, 1.85};
    int       loaded;

    // no mute: the ring release cleared the staged mask that the start-up apply loaded
    check_register('h82);
    line(400, 400);
    finish_line();

    // read-back of every bit, neighbours untouched, frames for other slices
    for (int c = 0; c < 8; c++) begin
      ring_write('h82, 8'(1 << c));
      check_register('h82);
    end
    foreach (patterns[i]) begin
      ring_write('h82, patterns[i]);
      check_register('h82);
    end
    check_register('h81);
    check_register('h83);
    ring_write('h82, 8'h0f, 4'd2);
    check_register('h82);
    ring_read('h82, value, 4'd1);
    ring_write('h82, 8'h96, 4'd0, 1'b1);
    check_register('h82);

    // one channel at a time, every channel, a pattern
    for (int c = 0; c < 8; c++)
      mute_line(8'(1 << c));
    mute_line(8'hff);
    mute_line(8'h5a);

    // mask changed at a line boundary
    mask_change_line(8'h3c);

    // A and B firings of one line loaded with different masks
    ring_write('h82, 8'hc3);
    next_slot();
    apply_after_fire(next_fire, scene(0, 0));
    check_register('hc0);
    plan_fire(next_fire + 400, scene(1, 0));
    next_fire += 800;
    wait_sample(next_fire - 399);
    finish_line();
    check_status();
    if (!model.apply_on_second || model.active.mute != 8'hc3)
      report_error("bench: the B firing did not load the mask");

    // a write while an apply is pending is refused and the staged mask loads
    ring_write('h82, 8'h24);
    ring_apply();
    check_register('hc0);
    ring_write('h82, 8'hdb);
    check_register('h82);
    check_register('hc0);
    wait_ns(APPLY_TO_FIRE);
    line(400, 400, 0);
    finish_line();
    check_status();
    if (model.active.mute != 8'h24)
      report_error("bench: the line did not load the staged mask");

    // ring reset with a mask staged and no write after it: the mask is cleared, the rest kept
    ring_write('h82, 8'h18);
    ring_reset_low(8);
    wait_ns(RESET_SETTLE);
    check_register('h82);
    check_register('h80);
    check_register('h81);
    check_register(0);
    check_register(17);
    check_status();
    apply_and_wait();
    line(400, 400, 0);
    finish_line();
    if (model.active.mute != 0)
      report_error("bench: a mask was loaded after the ring reset");

    // a write whose header is taken on the clearing edge keeps its value
    ring_reset_low(8);
    ring_write('h82, 8'h66);
    check_register('h82);

    // ring reset with the set and its mask staged and an apply pending, a firing on each clk_q
    // edge around the cancel window: the whole set loads, mask included, or nothing does
    source.noise = CANCEL_NOISE;
    cancel_active_set = -1;
    cancel_staged_set = -1;
    foreach (phases[p])
      for (int offset = 1; offset <= CANCEL_OFFSETS; offset++)
        cancel_case(phases[p], offset, 1);
    loaded = 0;
    for (int offset = 1; offset <= CANCEL_OFFSETS; offset++)
      loaded += cancel_loads[offset];
    note($sformatf("ring reset cases: %0d, %0d loaded, %0d kept", cancel_cases, loaded,
                   cancel_cases - loaded));
    if (loaded == 0 || loaded == cancel_cases)
      report_error("bench: the ring reset cases did not give both outcomes");
  endtask

  // FRAME STATUS
  // Every case starts from a ring reset, which clears frame_cut, and its errors carry its name.
  string status_case;

  task automatic status_case_start(string name);
    status_case = name;
    note($sformatf("frame status case: %s", name));
    ring_reset_low(8);
    wait_ns(RESET_SETTLE);
  endtask

  function automatic void judge_frame_cut(bit expected, bit [7:0] value, string when);
    bit [7:0] wanted;
    bit [7:0] predicted;
    bit [7:0] mask;
    wanted = {LAYOUT_REVISION, 3'd0, expected};
    expected_register(STATUS_ADDRESS, predicted, mask);
    if (mask != 8'hff || predicted != wanted)
      report_error($sformatf("bench: %s, %s: the model gives C3 %02h (mask %02h), the case %02h",
                             status_case, when, predicted, mask, wanted));
    if (value != wanted)
      report_error($sformatf("%s, %s: register C3 read %02h, expected %02h", status_case, when,
                             value, wanted));
  endfunction

  task automatic expect_frame_cut(bit expected, string when);
    bit [7:0] value;
    ring_read(STATUS_ADDRESS, value);
    judge_frame_cut(expected, value, when);
  endtask

  // The frame, one idle cycle, and a read of 0xC3 whose header comes in the next cycle. A whole
  // write for this slice is staged, and a whole read's third byte is left to the read checks.
  task automatic cut_and_read(bit [7:0] bytes [$], bit expected);
    bit [7:0] seen [$];
    bit [7:0] value;
    bit       whole;
    realtime  ended;
    string    text;
    whole = bytes.size() >= 3 && frame_is_ours(bytes[0]);
    if (whole && bytes[0][6:5] == 2'd0) begin
      if (pending_state($realtime) != 0)
        report_error($sformatf("bench: %s: a whole write with an apply pending", status_case));
      stage(bytes[1], bytes[2]);
    end
    ring_frame(bytes, seen);
    check_pass(bytes, seen, whole && bytes[0][6:5] == 2'd1 && !bytes[0][7]);
    ended = $realtime;
    ring_read(STATUS_ADDRESS, value);
    if (ps(third_byte_edge) != ps(ended - 4.0 + 4.0 * RING_PERIOD))
      report_error($sformatf("bench: %s: the read did not follow the frame after one idle cycle",
                             status_case));
    text = "after the frame";
    foreach (bytes[i])
      text = {text, $sformatf(" %02h", bytes[i])};
    judge_frame_cut(expected, value, text);
  endtask

  // 0xC0 against its exact value as well as the register model.
  task automatic expect_ring_flags(bit [7:0] expected, string when);
    bit [7:0] value;
    ring_read('hc0, value);
    if (value != expected)
      report_error($sformatf("%s, %s: register C0 read %02h, expected %02h", status_case, when,
                             value, expected));
    judge_register('hc0, value);
  endtask

  // Write headers for this slice in every other cycle while the ring reset is held.
  task automatic headers_in_reset(int low_cycles);
    @(posedge ring_clock);
    #1;
    ring_reset_assert(0);
    for (int i = 0; i < low_cycles; i++) begin
      ring_in_valid = i % 2 == 0 && i < low_cycles - 2;
      ring_in_data = ring_in_valid ? 8'h00 : 8'(next_junk());
      @(posedge ring_clock);
      #1;
    end
    ring_in_valid = 0;
    ring_reset_release();
  endtask

  // A run of write headers for this slice from before the ring reset to the given number of
  // bytes after the release. The slice must drop it to its end.
  task automatic run_across_reset(int after);
    @(posedge ring_clock);
    #1;
    ring_in_valid = 1;
    ring_in_data = 8'h00;
    repeat (2) @(posedge ring_clock);
    #1;
    ring_reset_assert(0);
    repeat (8) @(posedge ring_clock);
    #1;
    ring_rst_n = 1;
    ring_release_cycle = ring_cycle + 2;
    while (ring_cycle < ring_release_cycle + after) begin
      @(posedge ring_clock);
      #1;
    end
    ring_in_valid = 0;
    ring_in_data = next_junk();
    ring_live = 1;
  endtask

  // FRAME TABLE
  // One row a frame, with its bytes first byte lowest and the frame_cut that a read right after
  // it must show. The rows run in a loop, which keeps the code generated for the run small.
  string     row_case [$];
  int        row_length [$];
  bit [39:0] row_bytes [$];
  bit        row_cut [$];

  function automatic void add_row(string name, int length, bit [39:0] bytes, bit cut);
    row_case.push_back(name);
    row_length.push_back(length);
    row_bytes.push_back(bytes);
    row_cut.push_back(cut);
  endfunction

  // Cut writes use address 0x0a, which no whole write here changes.
  function automatic void fill_rows();
    add_row("write cut after its header", 1, 'h00, 1);
    add_row("write cut after its address", 2, 'h0a_00, 1);
    add_row("read cut after its header", 1, 'h20, 1);
    add_row("read cut after its address", 2, 'hc3_20, 1);
    add_row("broadcast write cut after its header", 1, 'h80, 1);
    add_row("broadcast write cut after its address", 2, 'h0a_85, 1);
    add_row("broadcast read cut", 1, 'ha0, 0);
    add_row("broadcast read cut", 2, 'hc3_a0, 0);
    add_row("broadcast read cut", 2, 'h0a_a6, 0);
    add_row("frames for other slices cut", 1, 'h03, 0);
    add_row("frames for other slices cut", 2, 'h0a_0f, 0);
    add_row("frames for other slices cut", 1, 'h21, 0);
    add_row("frames for other slices cut", 2, 'hc3_2a, 0);
    add_row("none frames cut", 1, 'h60, 0);
    add_row("none frames cut", 2, 'h0a_60, 0);
    add_row("none frames cut", 1, 'he0, 0);
    add_row("none frames cut", 2, 'h0a_e4, 0);
    add_row("apply frames", 1, 'h40, 0);
    add_row("apply frames", 2, 'h0a_40, 0);
    add_row("apply frames", 1, 'hc0, 0);
    add_row("whole frames", 3, 'ha5_0c_00, 0);
    add_row("whole frames", 3, 'h3c_0e_80, 0);
    add_row("whole frames", 3, 'h99_0a_20, 0);
    add_row("frames with surplus bytes", 4, 'h01_6d_0b_00, 0);
    add_row("frames with surplus bytes", 5, 'h97_98_99_0b_20, 0);
    add_row("frames with surplus bytes", 4, 'h34_12_0a_60, 0);
  endfunction

  task automatic test_frame_status();
    bit [7:0] value;
    bit [7:0] bytes [$];
    int       registers [5] = '{10, 11, 12, 14, 'hc0};
    bit [7:0] written [4] = '{8'hff, 8'h01, 8'h00, 8'hee};

    // the apply run's short write is still flagged
    status_case = "apply run";
    check_register(STATUS_ADDRESS);

    // layout revision 1 in bits 7:4, bits 3:1 at 0; reads for other slices leave it alone
    status_case_start("register layout");
    expect_frame_cut(0, "after a ring reset");
    ring_read(STATUS_ADDRESS, value, 4'd1);
    ring_read(STATUS_ADDRESS, value, 4'd0, 1'b1);
    expect_frame_cut(0, "after reads for other slices");

    // one frame at a time, a ring reset before each case; the first apply header starts an
    // apply, which the next case's reset cancels
    ring_write(10, 8'h5a);
    fill_rows();
    foreach (row_bytes[r]) begin
      if (r == 0 || row_case[r] != row_case[r - 1])
        status_case_start(row_case[r]);
      bytes.delete();
      for (int i = 0; i < row_length[r]; i++)
        bytes.push_back(row_bytes[r][8 * i +: 8]);
      cut_and_read(bytes, row_cut[r]);
    end
    foreach (registers[i])
      check_register(registers[i]);

    status_case_start("write cut while an apply is pending");
    expect_ring_flags(8'h00, "before the apply");
    ring_apply();
    wait_ns(4.0 * RING_PERIOD);
    expect_ring_flags(8'h01, "with the apply pending");
    cut_and_read('{8'h00, 8'h0c}, 1);
    expect_ring_flags(8'h01, "after the cut write");
    ring_write(12, 8'h72);
    expect_ring_flags(8'h03, "after a whole write");
    expect_frame_cut(1, "after a whole write");
    check_register(12);

    status_case_start("ring reset");
    cut_and_read('{8'h20, 8'h0c}, 1);
    headers_in_reset(12);
    expect_frame_cut(0, "in the first cycle after the release");
    for (int after = 1; after <= 2; after++) begin
      run_across_reset(after);
      expect_frame_cut(0, $sformatf("after a run cut by the reset, %0d bytes after the release",
                                    after));
    end
    ring_reset_low(8);
    cut_and_read('{8'h00}, 1);

    // ff and a broadcast 01 with frame_cut clear, 00 and ee with it set
    status_case_start("writes to C3");
    foreach (written[i]) begin
      if (i == 2)
        cut_and_read('{8'h00, STATUS_ADDRESS}, 1);
      ring_write(STATUS_ADDRESS, written[i], 4'd0, i == 1);
      expect_frame_cut(i >= 2, $sformatf("after a write of %02h", written[i]));
    end
    expect_ring_flags(8'h00, "after the writes");

    status_case_start("C0 beside frame_cut");
    cut_and_read('{8'h00}, 1);
    expect_ring_flags(8'h00, "with frame_cut set");
    ring_write('hc0, 8'hff);
    expect_ring_flags(8'h00, "after a write to C0");

    // One read with the core held in reset before div_sync, one after the release. A fork here
    // would not survive the split of this long process into functions.
    status_case_start("core reset");
    cut_and_read('{8'h20}, 1);
    core_reset_low(4);
    expect_frame_cut(1, "with the core in reset");
    check_register('hc1);
    pulse_div_sync(4);
    warm_up();
    expect_frame_cut(1, "after the core's release");
    check_status();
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

  // A strobe on every fourth clk_f edge from stream_first on, with fire_start on one of them.
  localparam int STREAM_SAMPLES = 220;
  localparam int STREAM_FIRE = 21;              // counted from 1

  longint stream_first = 0;                     // edge of the first strobe, 0 with no stream
  longint stream_step;

  always @(negedge clk_f)
    if (stream_first != 0 && cycle + 1 >= stream_first) begin
      stream_step = cycle + 1 - stream_first;
      adc_valid = stream_step % 4 == 0 && stream_step < 4 * STREAM_SAMPLES;
      adc_data = {next_junk(), next_junk(), next_junk()};
      fire_start = stream_step == 4 * (STREAM_FIRE - 1);
      fire_second = 0;
      if (stream_step >= 4 * STREAM_SAMPLES)
        stream_first = 0;
    end

  // One A firing in a long run of samples from the first edge that the core accepts. The
  // design's assertions stay on, the firing loads a pending apply, and no flag may be set.
  task automatic stream_after_release();
    longint registered;
    longint fired;
    core_reset_low(4);
    repeat (4) @(negedge clk_f);
    check_flags(8'h20, "before div_sync");
    @(negedge clk_f);
    div_sync = 1;
    registered = cycle + 1;
    @(negedge clk_f);
    div_sync = 0;

    // strobes from the first edge after the release
    stream_first = registered + RELEASE_F_EDGES + 1;
    fired = stream_first + 4 * (STREAM_FIRE - 1);
    while (cycle < registered + RELEASE_F_EDGES)
      @(negedge clk_f);
    core_running = 1;

    // an apply that the firing loads
    ring_write('h80, 8'h0c);
    ring_apply();
    check_register('hc0);
    while (cycle <= fired)
      @(negedge clk_f);
    acknowledged(time_of(fired + ACK_Q_EDGES));
    wait_until(pending_clear_time);
    check_register('hc0);
    check_flags(8'h00, "after the firing in the stream");

    // flags after the last strobe
    while (stream_first != 0)
      @(negedge clk_f);
    check_flags(8'h00, $sformatf("after %0d samples", STREAM_SAMPLES));
    check_register('hc0);
    check_register('h80);
    $display("SUMMARY test mode stream: firing at sample %0d of %0d, %0.1f us of samples after it",
             STREAM_FIRE, STREAM_SAMPLES, real'(4 * (STREAM_SAMPLES - STREAM_FIRE)) * period_f / 1000.0);
  endtask

  // LATE RELEASE IN TEST MODE
  // The late release cases on clk_f, where the core stays in reset for 38 clk_f cycles past the
  // fall of rst_n, so that it is still in reset when the ring's first access comes. With no
  // envelope the firing after the release is judged by 0xC0 alone: nothing may be pending.
  task automatic late_case_f(real delay, bit pending, int access);
    realtime  ring_edge;
    realtime  ring_fall;
    realtime  core_fall;
    realtime  rise;
    bit [7:0] first_value;
    bit [7:0] value;
    int       address;
    int       outcome;
    int       errors_before;
    string    name;

    errors_before = errors;
    name = $sformatf("test mode, rst_n %0.2f ns after ring_rst_n, %s, %s", delay,
                     pending ? "apply pending" : "toggles at 1", late_access_name[access]);

    // Toggles at 1 from both resets and one loaded apply. The ring reset alone would clear them
    // too, but both together also clear them in a design whose ring side follows the acknowledge.
    both_resets_low();
    while (cycle < release_cycle)
      @(negedge clk_f);
    core_running = 1;
    ring_apply();
    check_register('hc0);
    fire_read_pending(8, PENDING_CLEAR_RING_EDGES);

    // handshake state
    ring_write('h80, pending ? 8'h03 : 8'h06);
    if (pending) begin
      ring_apply();
      check_register('hc0);
    end

    ring_edge = ring_edge_after($realtime + 1.0, 1);
    ring_fall = ring_edge + 1.0;
    core_fall = ring_fall + delay;
    rise = ring_fall + 8.0 * RING_PERIOD;
    if (!clear_of_clk_f(core_fall))
      report_error($sformatf("bench: %s: rst_n falls on a clk_f edge", name));
    late_take = ring_edge_after(rise, 3);
    late_allowed = 0;
    address = LATE_ADDRESS + 2 * (late_cases % 8);
    first_value = 0;
    fork
      begin
        wait_until(ring_fall);
        ring_reset_assert(0);
        wait_until(rise);
        ring_reset_release();
        late_access(access, address, first_value);
      end
      begin
        wait_until(core_fall);
        core_reset_assert();
        wait_ns(4.0 * period_f);
        rst_n = 1;
        rst_rise_cycle = cycle;
        pulse_div_sync(4);
      end
    join
    judge_first_read(access, first_value, name);
    while (cycle < release_cycle)
      @(negedge clk_f);
    core_running = 1;

    // nothing pending once the core runs; a write is read back
    wait_ns(6.0 * RING_PERIOD);
    ring_read('hc0, value);
    outcome = judge_settled_read(access, value, name);
    if (access == LATE_WRITE)
      check_register(address);
    if (access == LATE_APPLY) begin
      if (outcome < 0)
        outcome = 0;
      late_outcomes[outcome]++;
      if (!late_allowed[outcome])
        report_error($sformatf("late release, %s: the apply was %s, which the core's release %0.1f ns after it allows only as %s",
                               name, late_outcome_name[outcome],
                               time_of(release_cycle) - late_take, outcome_list(late_allowed)));
    end

    // a later apply loads at the next firing
    ring_apply();
    check_register('hc0);
    fire_read_pending(8, PENDING_CLEAR_RING_EDGES);
    check_flags(8'h00, $sformatf("after the late release, %s", name));
    note($sformatf("late release: %s, core released %0.1f ns and header taken %0.1f ns after ring_rst_n fell%s",
                   name, time_of(release_cycle) - ring_fall, late_take - ring_fall,
                   access == LATE_APPLY ? {", ", late_outcome_name[outcome]} : ""));
    late_cases++;
    late_accesses[access]++;
    if (errors != errors_before)
      late_failed++;
  endtask

  // A few places, each with every access. rst_n reaches the handshake through the core's reset
  // synchronizer, whose few clk_f cycles take about 30 ns at the 10 ns test clock, so the places
  // start 30 ns after the fall of ring_rst_n. Two lie in the clk_f cycle of its rise, one on each
  // side, and the last in the cycle before the ring's release.
  task automatic late_release_f();
    real places [8] = '{31.5, 44.5, 58.75, 64.5, 79.75, 80.25, 89.5, 98.75};
    foreach (places[p])
      for (int access = 0; access < 3; access++) begin
        late_case_f(places[p], 1, access);
        late_case_f(places[p], 0, access);
      end
    $display("SUMMARY test mode late release: %0d cases at %0d places, %0d writes, %0d reads of C0, %0d applies (%0d cancelled), %0d failed",
             late_cases, $size(places), late_accesses[LATE_WRITE], late_accesses[LATE_READ],
             late_accesses[LATE_APPLY], late_outcomes[0], late_failed);
  endtask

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

    // apply_pending on the second and the fourth edge, with a core reset between the firings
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

    stream_after_release();
    late_release_f();
  endtask

  initial begin
    errors = 0;
    error_limit = ERROR_LIMIT;
    void'($value$plusargs("error_limit=%d", error_limit));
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
    steady = null;
    staged = null;
    release_staged = 0;
    mute_clear_due = 0;
    cancel_index = -1;
    cancel_rule = 2;
    cancel_sampled = 0;
    cancel_pending = 0;
    cancel_outcome = -1;
    cancel_shared = 0;
    cancel_cases = 0;
    sweep_cases = 0;
    sweep_failed = 0;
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
    foreach (ring_in_valid_seen[i]) begin
      ring_in_valid_seen[i] = 0;
      ring_in_data_seen[i] = 0;
    end
    frame_status = new();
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
                          "testmode", "cancel", "mute"})) begin
      report_error($sformatf("unknown test %s", test_name));
      finish_run();
    end
    if (!test_mode)
      start_run(sync_offset);
    run_started = 1;
  end

  // Each test runs in a process of its own, which keeps the code that the
  // simulator generates for one process small enough to compile quickly.
  bit apply_done = 0;                           // the frame status cases follow in the apply run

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
      apply_done = 1;
    end
  end

  initial begin
    wait (apply_done);
    test_frame_status();
    end_test();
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
    if (test_name == "mute") begin
      test_mute();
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
