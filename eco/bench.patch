diff --git a/design.json b/design.json
index 30ea858..211828d 100644
--- a/design.json
+++ b/design.json
@@ -88,7 +88,8 @@
       "+test=apply",
       "+test=delays",
       "+test=saturation",
-      "+test=testmode"
+      "+test=testmode",
+      "+test=mute"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/tb/tb_rxcorr.sv b/tb/tb_rxcorr.sv
index e4e33db..05b7399 100644
--- a/tb/tb_rxcorr.sv
+++ b/tb/tb_rxcorr.sv
@@ -170,6 +170,7 @@ module tb_rxcorr;
   // CORE STATE AS SEEN FROM THE PORTS
   rxcorr_model model;
   rxcorr_model alternative;                     // kept-set outcome, until the envelope tells
+  rxcorr_model steady;                          // the same line with its new mask in force before it
   echo_source  source;
   int          beams;
   bit          q_known;
@@ -230,7 +231,8 @@ module tb_rxcorr;
 
   // SETTINGS: STAGING, APPLY HANDSHAKE
   rxc_settings_t staging;
-  bit          staging_known [130];
+  bit          staging_known [131];            // 0x00 to 0x81, then 0x82 at 130
+  bit          mute_clear_due;                  // a ring release still owes the mute clear
   bit          request_live;
   realtime     apply_drive_time;
   realtime     apply_take_time;
@@ -405,6 +407,8 @@ module tb_rxcorr;
       model.q_cycle(valid, data, fire, second, request == 1, staging);
       if (alternative != null)
         alternative.q_cycle(valid, data, fire, second, request == 1, staging);
+      if (steady != null)
+        steady.q_cycle(valid, data, fire, second, request == 1, staging);
     end
     if (model.accepted) begin
       launch_cycle[index] = cycle;
@@ -493,6 +497,30 @@ module tb_rxcorr;
     return 1;
   endfunction
 
+  // MASK CHANGE AT A LINE BOUNDARY
+  // Words of the line whose A firing loads a new mask, against the same line with that mask in
+  // force for longer than the data path's history. Only depths up to each beam's bound may differ.
+  int steady_line;
+  int steady_bound [8];
+  int steady_last [8];                          // last depth of each beam that differed, or -1
+  int steady_differing;
+
+  function automatic void judge_steady(rxc_envelope_t word, rxc_envelope_t other);
+    if (other.line != word.line || other.depth != word.depth || other.beam != word.beam) begin
+      report_error($sformatf("bench: steady model gave line %0d depth %0d beam %0d for line %0d depth %0d beam %0d",
+                     other.line, other.depth, other.beam, word.line, word.depth, word.beam));
+      return;
+    end
+    if (word.line != steady_line || env_data == 16'(other.value))
+      return;
+    steady_differing++;
+    if (word.depth > steady_last[word.beam])
+      steady_last[word.beam] = word.depth;
+    if (word.depth > steady_bound[word.beam])
+      report_error($sformatf("line %0d depth %0d beam %0d: data %0d, the line with the new mask throughout gives %0d",
+                     word.line, word.depth, word.beam, env_data, other.value));
+  endfunction
+
   function automatic void sample_q(longint launched);
     rxc_envelope_t word;
     bit            judge;
@@ -512,6 +540,8 @@ module tb_rxcorr;
       end
       word = model.out_q.pop_front();
       judge = alternative == null || settle_outcome(word, alternative.out_q.pop_front(), word);
+      if (steady != null)
+        judge_steady(word, steady.out_q.pop_front());
       words_checked++;
       if (word.saturated)
         saturated_words++;
@@ -531,6 +561,8 @@ module tb_rxcorr;
         void'(model.out_q.pop_front());
         if (alternative != null)
           void'(alternative.out_q.pop_front());
+        if (steady != null)
+          void'(steady.out_q.pop_front());
       end
     end
   endfunction
@@ -769,6 +801,22 @@ module tb_rxcorr;
   endtask
 
   // REGISTER MODEL
+  // The ring reset clears the mute staging register on the third clk_ring edge after ring_rst_n
+  // rises, the first after the ring leaves reset, and leaves the other staging registers alone.
+  // It is not cleared while the reset is asserted, so a firing in the cancel window loads the mask.
+  function automatic void clear_mute_staging();
+    mute_clear_due = 0;
+    staging.mute = 0;
+    staging_known[130] = 1;
+  endfunction
+
+  always @(posedge ring_rst_n)
+    mute_clear_due = 1;
+
+  always @(negedge ring_clock)
+    if (mute_clear_due && ring_cycle == ring_release_cycle + 1)
+      clear_mute_staging();
+
   function automatic void stage(int address, bit [7:0] value);
     int entry;
     if (address < 128) begin
@@ -786,6 +834,12 @@ module tb_rxcorr;
     end else if (address == 'h81) begin
       staging.shift = value[2:0];
       staging_known[129] = 1;
+    end else if (address == 'h82) begin
+      // The write's data byte is taken after the clear that the last ring release still owes.
+      if (mute_clear_due)
+        clear_mute_staging();
+      staging.mute = value;
+      staging_known[130] = 1;
     end
   endfunction
 
@@ -811,6 +865,10 @@ module tb_rxcorr;
       value = {5'd0, staging.shift};
       if (!staging_known[129])
         mask = 8'hf8;
+    end else if (address == 'h82) begin
+      value = staging.mute;
+      if (!staging_known[130])
+        mask = 8'h00;
     end else if (address == 'hc0) begin
       pending = pending_state(third_byte_edge);
       value = {6'd0, write_refused, pending == 1};
@@ -1562,6 +1620,7 @@ module tb_rxcorr;
     ring_write('h80, 8'hff);
     ring_write('h81, 8'hff);
     ring_write('h82, 8'hff);
+    ring_write('h83, 8'hff);
     ring_write('hc0, 8'hff);
     ring_write('hc3, 8'hff);
     ring_write('hff, 8'hff);
@@ -1573,6 +1632,7 @@ module tb_rxcorr;
     check_register('h80);
     check_register('h81);
     check_register('h82);
+    check_register('h83);
     check_register('hc3);
     check_register(8);
     check_register(9);
@@ -1591,7 +1651,9 @@ module tb_rxcorr;
     check_register(10);
     check_register(11);
 
-    // restore the standard set, then a timed line
+    // restore the standard set, with no channel muted, then a timed line
+    ring_write('h82, 8'h00);
+    check_register('h82);
     write_set(standard_set(0));
     apply_and_wait();
     line(400, 400);
@@ -1704,20 +1766,23 @@ module tb_rxcorr;
   int cancel_keeps [int];
 
   // Two sets that differ from each other, and from the standard set, in every delay entry, the
-  // weights and the shift.
+  // weights, the shift and the mute mask.
   function automatic rxc_settings_t cancel_set(int which);
     rxc_settings_t settings;
     settings = standard_set(which + 1);
     for (int c = 0; c < 8; c++)
       settings.delay[c] = 9'(4 * (2 + 3 * c) + which + 1);
     settings.shift = which == 0 ? 3'd1 : 3'd4;
+    settings.mute = which == 0 ? 8'h21 : 8'h84;
     return settings;
   endfunction
 
   // An A firing sampled on the offset-th clk_q edge after ring_rst_n falls, with an apply pending,
   // then a B firing, both checked against whichever outcome the envelope shows. ring_rst_n falls
   // 1 ns after a clk_ring edge whose third successor lies about phase ns before a clk_q edge.
-  task automatic cancel_case(real phase, int offset);
+  // With mute set the set's mask is staged too; the ring reset clears it, so it is written again
+  // before every apply.
+  task automatic cancel_case(real phase, int offset, bit mute = 0);
     int      index;
     int      edges;
     realtime ring_edge;
@@ -1733,6 +1798,8 @@ module tb_rxcorr;
       cancel_staged_set = cancel_active_set == 0 ? 1 : 0;
       write_set(cancel_set(cancel_staged_set));
     end
+    if (mute)
+      ring_write('h82, cancel_set(cancel_staged_set).mute);
     ring_apply();
     check_register('hc0);
     wait_ns(APPLY_TO_FIRE);
@@ -1802,6 +1869,8 @@ module tb_rxcorr;
 
     // The reset took the request back, so nothing is pending and writes go through.
     check_register('hc0);
+    if (mute)
+      check_register('h82);
     check_status();
   endtask
 
@@ -1826,6 +1895,160 @@ module tb_rxcorr;
                    cancel_cases - loaded));
   endtask
 
+  // CHANNEL MUTE
+  localparam int MUTE_NOISE = 100;
+
+  task automatic mute_line(bit [7:0] mask);
+    ring_write('h82, mask);
+    check_register('h82);
+    apply_and_wait();
+    line(400, 400, 0);
+    finish_line();
+  endtask
+
+  // Only the mask is staged, and the line's A firing loads it. Noise before the firing lets the
+  // old mask show in the history.
+  task automatic mask_change_line(bit [7:0] mask);
+    bit [7:0] changed;
+    int       noise;
+    if (staging.delay != model.active.delay || staging.weights != model.active.weights
+        || staging.shift != model.active.shift)
+      report_error("bench: the staged set differs from the active one beyond the mask");
+    ring_write('h82, mask);
+    changed = mask ^ model.active.mute;
+    noise = source.noise;
+    source.noise = MUTE_NOISE;
+
+    // a model that has had the new mask since 200 samples before the firing
+    next_slot();
+    if (next_fire < model.samples + 200)
+      next_fire = model.samples + 200;
+    steady = new model;
+    steady.active.mute = mask;
+    steady_line = model.line + 1;
+    steady_differing = 0;
+    for (int b = 0; b < 8; b++) begin
+      steady_last[b] = -1;
+      steady_bound[b] = 32;
+      for (int c = 0; c < 8; c++)
+        if (changed[c] && model.active.delay[8 * b + c] % 4 != 0)
+          steady_bound[b] = 33;
+    end
+
+    apply_and_wait();
+    line(1024, 1024, 0);
+    finish_line();
+    steady = null;
+    source.noise = noise;
+    for (int b = 0; b < beams; b++)
+      note($sformatf("mask change, beam %0d: last depth that differs %0d, bound %0d", b,
+                     steady_last[b], steady_bound[b]));
+    if (steady_differing == 0)
+      report_error("bench: no depth of the line showed the old mask");
+  endtask
+
+  task automatic test_mute();
+    bit [7:0] value;
+    bit [7:0] patterns [4] = '{8'hff, 8'h00, 8'ha5, 8'h5a};
+    real      phases [2] = '{0.35, 1.85};
+    int       loaded;
+
+    // no mute: the ring release cleared the staged mask that the start-up apply loaded
+    check_register('h82);
+    line(400, 400);
+    finish_line();
+
+    // read-back of every bit, neighbours untouched, frames for other slices
+    for (int c = 0; c < 8; c++) begin
+      ring_write('h82, 8'(1 << c));
+      check_register('h82);
+    end
+    foreach (patterns[i]) begin
+      ring_write('h82, patterns[i]);
+      check_register('h82);
+    end
+    check_register('h81);
+    check_register('h83);
+    ring_write('h82, 8'h0f, 4'd2);
+    check_register('h82);
+    ring_read('h82, value, 4'd1);
+    ring_write('h82, 8'h96, 4'd0, 1'b1);
+    check_register('h82);
+
+    // one channel at a time, every channel, a pattern
+    for (int c = 0; c < 8; c++)
+      mute_line(8'(1 << c));
+    mute_line(8'hff);
+    mute_line(8'h5a);
+
+    // mask changed at a line boundary
+    mask_change_line(8'h3c);
+
+    // A and B firings of one line loaded with different masks
+    ring_write('h82, 8'hc3);
+    next_slot();
+    apply_after_fire(next_fire, scene(0, 0));
+    check_register('hc0);
+    plan_fire(next_fire + 400, scene(1, 0));
+    next_fire += 800;
+    wait_sample(next_fire - 399);
+    finish_line();
+    check_status();
+    if (!model.apply_on_second || model.active.mute != 8'hc3)
+      report_error("bench: the B firing did not load the mask");
+
+    // a write while an apply is pending is refused and the staged mask loads
+    ring_write('h82, 8'h24);
+    ring_apply();
+    check_register('hc0);
+    ring_write('h82, 8'hdb);
+    check_register('h82);
+    check_register('hc0);
+    wait_ns(APPLY_TO_FIRE);
+    line(400, 400, 0);
+    finish_line();
+    check_status();
+    if (model.active.mute != 8'h24)
+      report_error("bench: the line did not load the staged mask");
+
+    // ring reset with a mask staged and no write after it: the mask is cleared, the rest kept
+    ring_write('h82, 8'h18);
+    ring_reset_low(8);
+    wait_ns(RESET_SETTLE);
+    check_register('h82);
+    check_register('h80);
+    check_register('h81);
+    check_register(0);
+    check_register(17);
+    check_status();
+    apply_and_wait();
+    line(400, 400, 0);
+    finish_line();
+    if (model.active.mute != 0)
+      report_error("bench: a mask was loaded after the ring reset");
+
+    // a write whose header is taken on the clearing edge keeps its value
+    ring_reset_low(8);
+    ring_write('h82, 8'h66);
+    check_register('h82);
+
+    // ring reset with the set and its mask staged and an apply pending, a firing on each clk_q
+    // edge around the cancel window: the whole set loads, mask included, or nothing does
+    source.noise = CANCEL_NOISE;
+    cancel_active_set = -1;
+    cancel_staged_set = -1;
+    foreach (phases[p])
+      for (int offset = 1; offset <= CANCEL_OFFSETS; offset++)
+        cancel_case(phases[p], offset, 1);
+    loaded = 0;
+    for (int offset = 1; offset <= CANCEL_OFFSETS; offset++)
+      loaded += cancel_loads[offset];
+    note($sformatf("ring reset cases: %0d, %0d loaded, %0d kept", cancel_cases, loaded,
+                   cancel_cases - loaded));
+    if (loaded == 0 || loaded == cancel_cases)
+      report_error("bench: the ring reset cases did not give both outcomes");
+  endtask
+
   // TEST MODE
   // Every clock is clk_f here, so ring bytes and ADC ports are taken on each clk_f edge.
   task automatic check_flags(bit [7:0] expected, string when);
@@ -2034,6 +2257,8 @@ module tb_rxcorr;
     cancel_until = 0;
     third_byte_edge = 0;
     alternative = null;
+    steady = null;
+    mute_clear_due = 0;
     cancel_index = -1;
     cancel_either = 0;
     cancel_outcome = -1;
@@ -2085,7 +2310,7 @@ module tb_rxcorr;
       finish_run();
     end
     if (!(test_name inside {"workload", "divider", "intervals", "conflicts", "resets", "handshake", "apply", "delays", "saturation",
-                          "testmode", "cancel"})) begin
+                          "testmode", "cancel", "mute"})) begin
       report_error($sformatf("unknown test %s", test_name));
       finish_run();
     end
@@ -2181,6 +2406,14 @@ module tb_rxcorr;
     end
   end
 
+  initial begin
+    wait (run_started);
+    if (test_name == "mute") begin
+      test_mute();
+      end_test();
+    end
+  end
+
   initial begin
     wait (run_started);
     if (test_name == "testmode") begin
