`timescale 1ns/1ps
package rxcorr_model_pkg;

  // CONSTANTS
  localparam int FIR_TAPS = 13;
  localparam int FIR_COEF [FIR_TAPS] = '{1, 1, -3, -7, 6, 38, 56, 38, 6, -7, -3, 1, 1};
  localparam int STORE_DEPTH = 128;
  localparam int STAGES = 4;
  localparam int DEPTHS = 512;
  localparam int SAMPLE_MAX = 262143;
  localparam int SAMPLE_MIN = -262144;
  localparam int ENVELOPE_MAX = 65535;
  localparam int NO_FIRE = -1;

  // HANDSHAKE AND RELEASE TIMING
  // Edge counts of the interface specification, for the bench to time its checks.
  localparam int RELEASE_F_EDGES = 30;           // core release, clk_f edges after the one registering div_sync
  localparam int ACK_Q_EDGES = 2;                // acknowledge edge, clk_q edges after the one sampling fire_start
  localparam int PENDING_HELD_RING_EDGES = 2;    // apply_pending reads 1 up to this clk_ring edge after the acknowledge edge
  localparam int PENDING_CLEAR_RING_EDGES = 4;   // and reads 0 from this one on
  localparam int CANCEL_RING_EDGES = 3;          // ring side shows its clear, clk_ring edges after ring_rst_n falls
  localparam int CANCEL_Q_EDGES = 3;             // core follows the ring side's toggle, clk_q edges after that

  // SETTINGS AND ENVELOPE WORDS
  typedef struct {
    bit [8:0] delay [64];
    bit [3:0] weights;
    bit [2:0] shift;
    bit [7:0] mute;                             // bit c takes channel c out of every beam
  } rxc_settings_t;

  typedef struct {
    int beam;
    int depth;
    int value;
    bit first;
    bit saturated;
    bit known;                                  // 0 when the A word was never written
    int sample;                                 // sample whose decimator output gave the word
    int line;
  } rxc_envelope_t;

  function automatic rxc_settings_t rxc_reset_settings();
    rxc_settings_t settings;
    foreach (settings.delay[entry])
      settings.delay[entry] = 0;
    settings.weights = 0;
    settings.shift = 3;
    settings.mute = 0;
    return settings;
  endfunction

  // Integer part of a delay entry; 127 is taken as 126.
  function automatic int rxc_delay_samples(bit [8:0] value);
    int whole;
    whole = int'(value) >> 2;
    return whole > 126 ? 126 : whole;
  endfunction

  function automatic int rxc_saturate(int value, ref bit saturated);
    if (value > SAMPLE_MAX) begin
      saturated = 1;
      return SAMPLE_MAX;
    end
    if (value < SAMPLE_MIN) begin
      saturated = 1;
      return SAMPLE_MIN;
    end
    return value;
  endfunction

  function automatic int rxc_envelope(int in_phase, int quadrature, bit saturated);
    int x;
    int y;
    int x_next;
    int y_next;
    if (saturated)
      return ENVELOPE_MAX;
    x = in_phase < 0 ? -in_phase : in_phase;
    y = quadrature;
    for (int i = 0; i < 12; i++) begin
      if (y >= 0) begin
        x_next = x + (y >>> i);
        y_next = y - (x >>> i);
      end else begin
        x_next = x - (y >>> i);
        y_next = y + (x >>> i);
      end
      x = x_next;
      y = y_next;
    end
    x = x >>> 4;
    return x > ENVELOPE_MAX ? ENVELOPE_MAX : x;
  endfunction

  class rxcorr_model;

    int beams;
    rxc_settings_t active;

    // FRONT END
    int  cycles_since_sample;
    int  samples;
    int  mixer_index;
    int  last_fire;
    bit  fire_error;
    bit  strobe_error;
    bit  orphan_second;
    bit  apply_on_second;
    bit  accepted;                              // results of the last q_cycle call
    bit  fired;
    bit  loaded;

    // FIRING STATE
    bit  started;
    bit  second;
    bit  orphan;
    bit  have_first;
    int  fire_sample;
    int  shift;
    int  line;

    // DATA PATH STATE
    int  mixed_i [8][FIR_TAPS];
    int  mixed_q [8][FIR_TAPS];
    int  store_i [8][STORE_DEPTH];
    int  store_q [8][STORE_DEPTH];
    int  partial_i [8][4];
    int  partial_q [8][4];
    int  delay_line [16][STAGES][32];
    int  history_i [8][7];
    int  history_q [8][7];

    // Beams 4 to 7 of a kept depth wait one sample: a firing accepted on the next sample, four
    // clk_q cycles after it, drops them.
    int  held_count;
    int  held_beam [4];
    int  held_depth;
    int  held_i [4];
    int  held_q [4];

    // LINE BUFFERS
    bit  buffer_known [8][DEPTHS];
    bit  buffer_sat [8][DEPTHS];
    int  buffer_i [8][DEPTHS];
    int  buffer_q [8][DEPTHS];

    rxc_envelope_t out_q [$];

    function new(int beams = 8);
      this.beams = beams;
      foreach (mixed_i[c, i]) begin
        mixed_i[c][i] = 0;
        mixed_q[c][i] = 0;
      end
      foreach (store_i[c, i]) begin
        store_i[c][i] = 0;
        store_q[c][i] = 0;
      end
      foreach (partial_i[b, f]) begin
        partial_i[b][f] = 0;
        partial_q[b][f] = 0;
      end
      foreach (delay_line[s, k, i])
        delay_line[s][k][i] = 0;
      foreach (history_i[b, i]) begin
        history_i[b][i] = 0;
        history_q[b][i] = 0;
      end
      foreach (buffer_known[b, d]) begin
        buffer_known[b][d] = 0;
        buffer_sat[b][d] = 0;
        buffer_i[b][d] = 0;
        buffer_q[b][d] = 0;
      end
      line = 0;
      core_reset();
    endfunction

    // Control state only: data path contents and line buffers survive a reset.
    function void core_reset();
      active = rxc_reset_settings();
      cycles_since_sample = 1 << 20;
      samples = 0;
      mixer_index = 0;
      last_fire = NO_FIRE;
      fire_error = 0;
      strobe_error = 0;
      orphan_second = 0;
      apply_on_second = 0;
      accepted = 0;
      fired = 0;
      loaded = 0;
      started = 0;
      second = 0;
      orphan = 0;
      have_first = 0;
      fire_sample = 0;
      shift = 3;
      held_count = 0;
    endfunction

    // One clk_q cycle of the core out of reset. request is 1 when the core
    // already sees a pending apply at this edge.
    function void q_cycle(bit valid, bit [95:0] data, bit fire, bit fire_second,
                          bit request, rxc_settings_t staging);
      bit fire_ok;
      accepted = 0;
      fired = 0;
      loaded = 0;
      if (cycles_since_sample < (1 << 20))
        cycles_since_sample++;

      if (valid && cycles_since_sample < 4)
        strobe_error = 1;
      fire_ok = fire && valid && cycles_since_sample >= 4
                && (last_fire == NO_FIRE || samples - last_fire >= 64);
      if (fire && !fire_ok)
        fire_error = 1;
      if (!valid || cycles_since_sample < 4)
        return;

      accepted = 1;
      // A whole idle sample slot before the later sample zero lets the held beams out.
      if (!fire_ok || cycles_since_sample >= 8)
        release_held();
      cycles_since_sample = 0;
      held_count = 0;
      if (fire_ok)
        start_firing(fire_second, request, staging);
      else if (samples != 0)
        mixer_index = (mixer_index + 1) % 4;
      process_sample(data);
      samples++;
    endfunction

    function void start_firing(bit fire_second, bit request, rxc_settings_t staging);
      fired = 1;
      last_fire = samples;
      mixer_index = 0;
      if (request) begin
        active = staging;
        loaded = 1;
        if (fire_second)
          apply_on_second = 1;
      end
      started = 1;
      second = fire_second;
      fire_sample = samples;
      shift = int'(active.shift);
      if (!fire_second) begin
        have_first = 1;
        orphan = 0;
      end else if (have_first) begin
        have_first = 0;
        orphan = 0;
        line++;
      end else begin
        orphan = 1;
        orphan_second = 1;
      end
    endfunction

    function void process_sample(bit [95:0] data);
      int beam_i [8];
      int beam_q [8];
      int cor_i [8];
      int cor_q [8];
      demodulate(data);
      for (int b = 0; b < beams; b++) begin
        beamform(b, beam_i[b], beam_q[b]);
        cor_i[b] = correlate(2 * b, beam_i[b]);
        cor_q[b] = correlate(2 * b + 1, beam_q[b]);
      end
      decimate(cor_i, cor_q);
    endfunction

    // DEMODULATOR
    function void demodulate(bit [95:0] data);
      int x;
      int sum_i;
      int sum_q;
      int slot;
      slot = samples % STORE_DEPTH;
      for (int c = 0; c < 8; c++) begin
        x = int'(signed'(data[12 * c +: 12]));
        for (int i = FIR_TAPS - 1; i > 0; i--) begin
          mixed_i[c][i] = mixed_i[c][i - 1];
          mixed_q[c][i] = mixed_q[c][i - 1];
        end
        case (mixer_index)
          0: begin mixed_i[c][0] = x;  mixed_q[c][0] = 0;  end
          1: begin mixed_i[c][0] = 0;  mixed_q[c][0] = -x; end
          2: begin mixed_i[c][0] = -x; mixed_q[c][0] = 0;  end
          default: begin mixed_i[c][0] = 0; mixed_q[c][0] = x; end
        endcase
        sum_i = 0;
        sum_q = 0;
        for (int i = 0; i < FIR_TAPS; i++) begin
          sum_i += FIR_COEF[i] * mixed_i[c][i];
          sum_q += FIR_COEF[i] * mixed_q[c][i];
        end
        store_i[c][slot] = sum_i >>> 4;
        store_q[c][slot] = sum_q >>> 4;
      end
    endfunction

    // BEAMFORMER
    function void beamform(int b, output int out_i, output int out_q);
      int sum_i [4];
      int sum_q [4];
      int whole;
      int fraction;
      int slot;
      int value_i;
      int value_q;
      int interp_i;
      int interp_q;
      longint rotated_i;
      longint rotated_q;
      for (int f = 0; f < 4; f++) begin
        sum_i[f] = 0;
        sum_q[f] = 0;
      end
      for (int c = 0; c < 8; c++) begin
        if (active.mute[c])
          continue;
        whole = rxc_delay_samples(active.delay[8 * b + c]);
        fraction = int'(active.delay[8 * b + c]) % 4;
        slot = ((samples - whole) % STORE_DEPTH + STORE_DEPTH) % STORE_DEPTH;
        case (whole % 4)
          0: begin value_i = store_i[c][slot];  value_q = store_q[c][slot];  end
          1: begin value_i = store_q[c][slot];  value_q = -store_i[c][slot]; end
          2: begin value_i = -store_i[c][slot]; value_q = -store_q[c][slot]; end
          default: begin value_i = -store_q[c][slot]; value_q = store_i[c][slot]; end
        endcase
        sum_i[fraction] += value_i;
        sum_q[fraction] += value_q;
      end
      rotated_i = 0;
      rotated_q = 0;
      for (int f = 0; f < 4; f++) begin
        interp_i = (4 - f) * sum_i[f] + f * partial_i[b][f];
        interp_q = (4 - f) * sum_q[f] + f * partial_q[b][f];
        partial_i[b][f] = sum_i[f];
        partial_q[b][f] = sum_q[f];
        case (f)
          0: begin
            rotated_i += 1024 * longint'(interp_i);
            rotated_q += 1024 * longint'(interp_q);
          end
          1: begin
            rotated_i += 946 * longint'(interp_i) + 392 * longint'(interp_q);
            rotated_q += 946 * longint'(interp_q) - 392 * longint'(interp_i);
          end
          2: begin
            rotated_i += 724 * longint'(interp_i) + 724 * longint'(interp_q);
            rotated_q += 724 * longint'(interp_q) - 724 * longint'(interp_i);
          end
          default: begin
            rotated_i += 392 * longint'(interp_i) + 946 * longint'(interp_q);
            rotated_q += 392 * longint'(interp_q) - 946 * longint'(interp_i);
          end
        endcase
      end
      out_i = int'(rotated_i >>> 12);
      out_q = int'(rotated_q >>> 12);
    endfunction

    // CORRELATOR
    function int correlate(int stream, int sample);
      int a;
      int b;
      int held;
      int slot;
      int sign;
      a = sample;
      b = sample;
      for (int k = 0; k < STAGES; k++) begin
        slot = samples % (4 << k);
        held = delay_line[stream][k][slot];
        delay_line[stream][k][slot] = a;
        sign = active.weights[k] ? -1 : 1;
        a = held + sign * b;
        b = held - sign * b;
      end
      return second ? b : a;
    endfunction

    // DECIMATOR AND ACCUMULATOR
    function void decimate(int cor_i [8], int cor_q [8]);
      int offset;
      int depth;
      int w_i;
      int w_q;
      for (int b = 0; b < beams; b++) begin
        for (int i = 6; i > 0; i--) begin
          history_i[b][i] = history_i[b][i - 1];
          history_q[b][i] = history_q[b][i - 1];
        end
        history_i[b][0] = cor_i[b];
        history_q[b][0] = cor_q[b];
      end
      offset = samples - fire_sample;
      if (!started || offset % 2 != 0 || offset > 2 * (DEPTHS - 1))
        return;
      depth = offset / 2;
      held_depth = depth;
      for (int b = 0; b < beams; b++) begin
        w_i = (-history_i[b][0] + 9 * history_i[b][2] + 16 * history_i[b][3]
               + 9 * history_i[b][4] - history_i[b][6]) >>> 5;
        w_q = (-history_q[b][0] + 9 * history_q[b][2] + 16 * history_q[b][3]
               + 9 * history_q[b][4] - history_q[b][6]) >>> 5;
        if (b < 4) begin
          accumulate(b, depth, w_i, w_q);
        end else begin
          held_beam[held_count] = b;
          held_i[held_count] = w_i;
          held_q[held_count] = w_q;
          held_count++;
        end
      end
    endfunction

    function void release_held();
      for (int h = 0; h < held_count; h++)
        accumulate(held_beam[h], held_depth, held_i[h], held_q[h]);
    endfunction

    function void accumulate(int b, int depth, int w_i, int w_q);
      bit saturated;
      int value_i;
      int value_q;
      rxc_envelope_t word;
      saturated = 0;
      value_i = rxc_saturate(w_i >>> shift, saturated);
      value_q = rxc_saturate(w_q >>> shift, saturated);
      if (!second) begin
        buffer_known[b][depth] = 1;
        buffer_sat[b][depth] = saturated;
        buffer_i[b][depth] = value_i;
        buffer_q[b][depth] = value_q;
        return;
      end
      if (orphan)
        return;
      word.beam = b;
      word.depth = depth;
      word.first = depth == 0 && b == 0;
      word.known = buffer_known[b][depth];
      word.saturated = buffer_sat[b][depth] | saturated;
      word.value = rxc_envelope(buffer_i[b][depth] + value_i, buffer_q[b][depth] + value_q,
                                buffer_sat[b][depth] | saturated);
      word.sample = samples;
      word.line = line;
      out_q.push_back(word);
    endfunction

  endclass


  // RING FRAME STATUS
  localparam bit [7:0] STATUS_ADDRESS = 8'hC3;
  localparam bit [3:0] LAYOUT_REVISION = 4'd3;  // bits 7:4 of the status register

  // Register 0xC3 of one slice, stepped once per clk_ring edge with the byte that the slice
  // samples on it.
  class rxc_frame_status;

    bit       frame_cut;
    bit       cut_known;                        // 0 when a frame on the release edge may have set it
    bit       in_run;                           // a run of valid bytes is in flight
    bit       run_taken;                        // the slice takes the run as a frame
    bit       run_either;                       // the run began on the release edge
    bit [7:0] header;
    int       length;

    function new();
      frame_cut = 0;
      cut_known = 1;
      in_run = 0;
      run_taken = 0;
      run_either = 0;
      header = 0;
      length = 0;
    endfunction

    // A write, or a read that is not a broadcast, for this slice, that ends before its third byte.
    function bit sets_cut(bit [7:0] first, int bytes);
      bit ours;
      ours = first[7] || first[3:0] == 0;
      return ours && bytes < 3 && (first[6:5] == 2'd0 || (first[6:5] == 2'd1 && !first[7]));
    endfunction

    // release_edge marks the edge on which the ring leaves reset, where a run that begins may be
    // taken or dropped. A run of valid bytes that meets the reset is dropped to its end.
    function void ring_edge(bit in_reset, bit release_edge, bit valid, bit [7:0] data);
      if (in_reset) begin
        frame_cut = 0;
        cut_known = 1;
      end

      if (!valid) begin
        if (in_run && !in_reset && sets_cut(header, length)) begin
          if (run_taken) begin
            frame_cut = 1;
            cut_known = 1;
          end else if (run_either && !frame_cut)
            cut_known = 0;
        end
        in_run = 0;
        return;
      end

      if (!in_run) begin
        in_run = 1;
        run_taken = !in_reset;
        run_either = in_reset && release_edge;
        header = data;
        length = 1;
      end else begin
        if (in_reset) begin
          run_taken = 0;
          run_either = 0;
        end
        if (length < 3)
          length++;
      end
    endfunction

    function bit [7:0] value();
      return {LAYOUT_REVISION, 3'd0, frame_cut};
    endfunction

    // Bits that a read can be judged on.
    function bit [7:0] mask();
      return cut_known ? 8'hff : 8'hfe;
    endfunction

  endclass

endpackage
