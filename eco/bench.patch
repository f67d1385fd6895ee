diff --git a/tb/tb_ring16.sv b/tb/tb_ring16.sv
index cd3b94e..7fbbd04 100644
--- a/tb/tb_ring16.sv
+++ b/tb/tb_ring16.sv
@@ -315,6 +315,7 @@ module tb_ring16;
   int         frames_sent;
   int         frames_done;
   bit [7:0]   sent [int][$];
+  rxc_frame_status frame_status [SLICES];
   logic [7:0] returned [int][$];
   realtime    header_take [int];                // the edge on which slice 0 took each header
   int         taken_by [int];                   // the slice that put its value into a read's third byte
@@ -384,6 +385,7 @@ module tb_ring16;
           judge_byte(i);
         end
       end
+      frame_status[i].ring_edge(0, 0, held_valid[i], held_data[i]);
       before_valid[i] = held_valid[i];
       held_valid[i] = ring_valid[i] === 1'b1;
       held_data[i] = ring_data[i];
@@ -407,12 +409,13 @@ module tb_ring16;
     if (monitor_state != 0 && !finishing)
       ring_monitor();
 
-  // Starts the monitor on a ring with no frame in flight.
+  // Starts the monitor on a ring with no frame in flight, just after a ring reset.
   task automatic monitor_start();
     foreach (held_valid[i]) begin
       held_valid[i] = 0;
       before_valid[i] = 0;
       frame_number[i] = frames_sent - 1;
+      frame_status[i] = new();
     end
     end_valid = 0;
     end_frame = frames_sent - 1;
@@ -633,6 +636,75 @@ module tb_ring16;
     end
   endtask
 
+  // FRAME STATUS
+  // Register 0xC3 of every slice against the flags that the case expects and against the slice's
+  // own model. The reads follow the last frame after one idle cycle.
+  bit cut_seen [SLICES];
+
+  task automatic expect_frame_cut(string name, bit cut [SLICES]);
+    logic [7:0] values [SLICES];
+    bit [7:0]   wanted;
+    read_all(STATUS_ADDRESS, values);
+    for (int k = 0; k < SLICES; k++) begin
+      registers_checked++;
+      cut_seen[k] = values[k][0] === 1'b1;
+      wanted = {LAYOUT_REVISION, 3'd0, cut[k]};
+      if (frame_status[k].value() != wanted || frame_status[k].mask() != 8'hff)
+        fail($sformatf("bench: %s: the model of slice %0d gives C3 %02h, the case %02h", name, k,
+                       frame_status[k].value(), wanted));
+      if (values[k] !== wanted)
+        fail($sformatf("%s: slice %0d register C3 reads %02h, expected %02h", name, k, values[k],
+                       wanted));
+    end
+  endtask
+
+  task automatic ring_reset();
+    @(posedge clk_ring);
+    #1;
+    monitor_state = 0;
+    ring_rst_n = 0;
+    repeat (8) @(posedge clk_ring);
+    ring_release();
+  endtask
+
+  // Cut frames with hops and broadcasts: a write or a read that is not a broadcast sets frame_cut
+  // in the slice that it is for alone, and a cut broadcast write sets it in every slice.
+  task automatic test_frame_cut();
+    bit cut [SLICES];
+    int frame;
+    foreach (cut[k])
+      cut[k] = 0;
+    expect_frame_cut("whole frames", cut);
+
+    send_frame('{header_of(0, 5, 0), 8'h0a}, frame);
+    cut[5] = 1;
+    expect_frame_cut("write for slice 5 cut after its address", cut);
+    send_frame('{header_of(1, 9, 0)}, frame);
+    cut[9] = 1;
+    expect_frame_cut("read for slice 9 cut after its header", cut);
+
+    send_frame('{header_of(1, 0, 1)}, frame);
+    send_frame('{header_of(1, 3, 1), STATUS_ADDRESS}, frame);
+    send_frame('{header_of(3, 0, 1), 8'h0a}, frame);
+    expect_frame_cut("broadcast reads and a broadcast none cut", cut);
+
+    send_frame('{header_of(0, 2, 1), 8'h0a}, frame);
+    foreach (cut[k])
+      cut[k] = 1;
+    expect_frame_cut("broadcast write cut after its address", cut);
+
+    ring_reset();
+    foreach (cut[k])
+      cut[k] = 0;
+    expect_frame_cut("ring reset", cut);
+    send_frame('{header_of(0, 0, 1)}, frame);
+    foreach (cut[k])
+      cut[k] = 1;
+    expect_frame_cut("broadcast write cut after its header", cut);
+    outcomes.push_back($sformatf("cut broadcast write: frame_cut set in slices%s; clear in slices%s",
+                                 slice_list(cut_seen, 1), slice_list(cut_seen, 0)));
+  endtask
+
   // SETTINGS
   function automatic rxc_settings_t settings_set(int variant);
     rxc_settings_t settings;
@@ -918,6 +990,7 @@ module tb_ring16;
     load_first_set();
     test_apply_budget();
     test_inside_window();
+    test_frame_cut();
     finish_run();
   end
 
diff --git a/tb/tb_rxcorr.sv b/tb/tb_rxcorr.sv
index a5ba46c..e4c41c6 100644
--- a/tb/tb_rxcorr.sv
+++ b/tb/tb_rxcorr.sv
@@ -634,6 +634,8 @@ module tb_rxcorr;
 
   // RING MONITOR
   bit ring_in_valid_seen [64];
+  bit [7:0] ring_in_data_seen [64];
+  rxc_frame_status frame_status;
   bit ring_run_cut;
   bit ring_run_unsure;
   bit ring_trace;
@@ -651,9 +653,12 @@ module tb_rxcorr;
       note($sformatf("ring cycle %0d rst %b in %b %02h out %b %02h", ring_cycle, ring_rst_n,
                      ring_in_valid, ring_in_data, ring_out_valid, ring_out_data));
     ring_in_valid_seen[ring_cycle % 64] = ring_in_valid;
+    ring_in_data_seen[ring_cycle % 64] = ring_in_data;
     valid = ring_in_valid_seen[(ring_cycle + 63) % 64];
     previous = ring_in_valid_seen[(ring_cycle + 62) % 64];
     in_reset = ring_cycle >= ring_reset_cycle + 3 && ring_cycle <= ring_release_cycle;
+    frame_status.ring_edge(in_reset, ring_cycle == ring_release_cycle, valid,
+                           ring_in_data_seen[(ring_cycle + 63) % 64]);
 
     if (!valid) begin
       ring_run_cut = 0;
@@ -882,6 +887,10 @@ module tb_rxcorr;
         value = 8'h20;
     end else if (address == 'hc2)
       value = 8'(beams);
+    else if (address == STATUS_ADDRESS) begin
+      value = frame_status.value();
+      mask = frame_status.mask();
+    end
   endfunction
 
   function automatic void judge_register(int address, bit [7:0] value);
@@ -928,6 +937,7 @@ module tb_rxcorr;
     wait_ns(60.0);
     check_register('hc0);
     check_register('hc1);
+    check_register(STATUS_ADDRESS);
   endtask
 
   // SETTINGS SETS
@@ -2049,6 +2059,250 @@ module tb_rxcorr;
       report_error("bench: the ring reset cases did not give both outcomes");
   endtask
 
+  // FRAME STATUS
+  // Every case starts from a ring reset, which clears frame_cut, and its errors carry its name.
+  string status_case;
+
+  task automatic status_case_start(string name);
+    status_case = name;
+    note($sformatf("frame status case: %s", name));
+    ring_reset_low(8);
+    wait_ns(RESET_SETTLE);
+  endtask
+
+  function automatic void judge_frame_cut(bit expected, bit [7:0] value, string when);
+    bit [7:0] wanted;
+    bit [7:0] predicted;
+    bit [7:0] mask;
+    wanted = {LAYOUT_REVISION, 3'd0, expected};
+    expected_register(STATUS_ADDRESS, predicted, mask);
+    if (mask != 8'hff || predicted != wanted)
+      report_error($sformatf("bench: %s, %s: the model gives C3 %02h (mask %02h), the case %02h",
+                             status_case, when, predicted, mask, wanted));
+    if (value != wanted)
+      report_error($sformatf("%s, %s: register C3 read %02h, expected %02h", status_case, when,
+                             value, wanted));
+  endfunction
+
+  task automatic expect_frame_cut(bit expected, string when);
+    bit [7:0] value;
+    ring_read(STATUS_ADDRESS, value);
+    judge_frame_cut(expected, value, when);
+  endtask
+
+  // The frame, one idle cycle, and a read of 0xC3 whose header comes in the next cycle.
+  task automatic cut_and_read(bit [7:0] bytes [$], bit expected);
+    bit [7:0] seen [$];
+    bit [7:0] value;
+    realtime  ended;
+    string    text;
+    ring_frame(bytes, seen);
+    check_pass(bytes, seen, 0);
+    ended = $realtime;
+    ring_read(STATUS_ADDRESS, value);
+    if (ps(third_byte_edge) != ps(ended - 4.0 + 4.0 * RING_PERIOD))
+      report_error($sformatf("bench: %s: the read did not follow the frame after one idle cycle",
+                             status_case));
+    text = "after the frame";
+    foreach (bytes[i])
+      text = {text, $sformatf(" %02h", bytes[i])};
+    judge_frame_cut(expected, value, text);
+  endtask
+
+  // 0xC0 against its exact value as well as the register model.
+  task automatic expect_ring_flags(bit [7:0] expected, string when);
+    bit [7:0] value;
+    ring_read('hc0, value);
+    if (value != expected)
+      report_error($sformatf("%s, %s: register C0 read %02h, expected %02h", status_case, when,
+                             value, expected));
+    judge_register('hc0, value);
+  endtask
+
+  // Write headers for this slice in every other cycle while the ring reset is held.
+  task automatic headers_in_reset(int low_cycles);
+    @(posedge ring_clock);
+    #1;
+    ring_reset_assert(0);
+    for (int i = 0; i < low_cycles; i++) begin
+      ring_in_valid = i % 2 == 0 && i < low_cycles - 2;
+      ring_in_data = ring_in_valid ? 8'h00 : 8'(next_junk());
+      @(posedge ring_clock);
+      #1;
+    end
+    ring_in_valid = 0;
+    ring_reset_release();
+  endtask
+
+  // A run of write headers for this slice from before the ring reset to the given number of
+  // bytes after the release. The slice must drop it to its end.
+  task automatic run_across_reset(int after);
+    @(posedge ring_clock);
+    #1;
+    ring_in_valid = 1;
+    ring_in_data = 8'h00;
+    repeat (2) @(posedge ring_clock);
+    #1;
+    ring_reset_assert(0);
+    repeat (8) @(posedge ring_clock);
+    #1;
+    ring_rst_n = 1;
+    ring_release_cycle = ring_cycle + 2;
+    while (ring_cycle < ring_release_cycle + after) begin
+      @(posedge ring_clock);
+      #1;
+    end
+    ring_in_valid = 0;
+    ring_in_data = next_junk();
+    ring_live = 1;
+  endtask
+
+  task automatic test_frame_status();
+    bit [7:0] value;
+    bit [7:0] bytes [$];
+    bit [7:0] seen [$];
+
+    // the apply run's short write is still flagged
+    status_case = "apply run";
+    check_register(STATUS_ADDRESS);
+
+    // layout revision 1 in bits 7:4, bits 3:1 at 0; reads for other slices leave it alone
+    status_case_start("register layout");
+    expect_frame_cut(0, "after a ring reset");
+    ring_read(STATUS_ADDRESS, value, 4'd1);
+    ring_read(STATUS_ADDRESS, value, 4'd0, 1'b1);
+    expect_frame_cut(0, "after reads for other slices");
+
+    status_case_start("write cut after its header");
+    cut_and_read('{8'h00}, 1);
+    expect_frame_cut(1, "later");
+
+    status_case_start("write cut after its address");
+    ring_write(10, 8'h5a);
+    cut_and_read('{8'h00, 8'h0a}, 1);
+    check_register(10);
+
+    status_case_start("read cut after its header");
+    cut_and_read('{8'h20}, 1);
+
+    status_case_start("read cut after its address");
+    cut_and_read('{8'h20, STATUS_ADDRESS}, 1);
+
+    status_case_start("broadcast write cut after its header");
+    cut_and_read('{8'h80}, 1);
+
+    status_case_start("broadcast write cut after its address");
+    cut_and_read('{8'h85, 8'h0a}, 1);
+    check_register(10);
+
+    status_case_start("broadcast read cut");
+    cut_and_read('{8'ha0}, 0);
+    cut_and_read('{8'ha0, STATUS_ADDRESS}, 0);
+    cut_and_read('{8'ha6, 8'h0a}, 0);
+
+    status_case_start("frames for other slices cut");
+    cut_and_read('{8'h03}, 0);
+    cut_and_read('{8'h0f, 8'h0a}, 0);
+    cut_and_read('{8'h21}, 0);
+    cut_and_read('{8'h2a, STATUS_ADDRESS}, 0);
+
+    status_case_start("none frames cut");
+    cut_and_read('{8'h60}, 0);
+    cut_and_read('{8'h60, 8'h0a}, 0);
+    cut_and_read('{8'he0}, 0);
+    cut_and_read('{8'he4, 8'h0a}, 0);
+
+    // The first header starts an apply, which the next case's ring reset cancels.
+    status_case_start("apply frames");
+    cut_and_read('{8'h40}, 0);
+    cut_and_read('{8'h40, 8'h0a}, 0);
+    cut_and_read('{8'hc0}, 0);
+    check_register('hc0);
+
+    status_case_start("complete frames");
+    ring_write(10, 8'ha5);
+    expect_frame_cut(0, "after a write");
+    check_register(10);
+    ring_write(11, 8'h3c, 4'd0, 1'b1);
+    expect_frame_cut(0, "after a broadcast write");
+    check_register(11);
+
+    status_case_start("frames with surplus bytes");
+    bytes = '{8'h00, 8'h0b, 8'h6d, 8'h01};
+    stage(11, 8'h6d);
+    cut_and_read(bytes, 0);
+    bytes = '{8'h20, 8'h0b, 8'h99, 8'h98, 8'h97};
+    ring_frame(bytes, seen);
+    check_pass(bytes, seen, 1);
+    judge_register(11, seen[2]);
+    expect_frame_cut(0, "after a read with surplus bytes");
+    cut_and_read('{8'h60, 8'h0a, 8'h12, 8'h34}, 0);
+    check_register(11);
+
+    status_case_start("write cut while an apply is pending");
+    expect_ring_flags(8'h00, "before the apply");
+    ring_apply();
+    wait_ns(4.0 * RING_PERIOD);
+    expect_ring_flags(8'h01, "with the apply pending");
+    check_register(12);
+    cut_and_read('{8'h00, 8'h0c}, 1);
+    expect_ring_flags(8'h01, "after the cut write");
+    ring_write(12, 8'h72);
+    expect_ring_flags(8'h03, "after a whole write");
+    expect_frame_cut(1, "after a whole write");
+    check_register(12);
+
+    status_case_start("ring reset");
+    expect_ring_flags(8'h00, "after the reset");
+    cut_and_read('{8'h20, 8'h0c}, 1);
+    headers_in_reset(12);
+    expect_frame_cut(0, "in the first cycle after the release");
+    run_across_reset(1);
+    expect_frame_cut(0, "after a run cut by the reset, one byte after the release");
+    run_across_reset(2);
+    expect_frame_cut(0, "after a run cut by the reset, two bytes after the release");
+    ring_reset_low(8);
+    cut_and_read('{8'h00}, 1);
+
+    status_case_start("writes to C3");
+    ring_write(STATUS_ADDRESS, 8'hff);
+    expect_frame_cut(0, "after a write of ff");
+    ring_write(STATUS_ADDRESS, 8'h01, 4'd0, 1'b1);
+    expect_frame_cut(0, "after a broadcast write of 01");
+    cut_and_read('{8'h00, STATUS_ADDRESS}, 1);
+    ring_write(STATUS_ADDRESS, 8'h00);
+    expect_frame_cut(1, "after a write of 00");
+    ring_write(STATUS_ADDRESS, 8'hee);
+    expect_frame_cut(1, "after a write of ee");
+    expect_ring_flags(8'h00, "after the writes");
+    check_register('hc2);
+
+    status_case_start("C0 beside frame_cut");
+    cut_and_read('{8'h00}, 1);
+    expect_ring_flags(8'h00, "with frame_cut set");
+    ring_write('hc0, 8'hff);
+    expect_ring_flags(8'h00, "after a write to C0");
+    expect_frame_cut(1, "after a write to C0");
+
+    // one read with rst_n low and one after the core's release
+    status_case_start("core reset");
+    cut_and_read('{8'h20}, 1);
+    fork
+      core_reset_low(256);
+      begin
+        wait_ns(20.0);
+        expect_frame_cut(1, "with rst_n low");
+        if (rst_n !== 1'b0)
+          report_error("bench: the read did not fall in the core reset");
+      end
+    join
+    pulse_div_sync(4);
+    warm_up();
+    expect_frame_cut(1, "after the core's release");
+    check_status();
+  endtask
+
+
   // TEST MODE
   // Every clock is clk_f here, so ring bytes and ADC ports are taken on each clk_f edge.
   task automatic check_flags(bit [7:0] expected, string when);
@@ -2282,8 +2536,11 @@ module tb_rxcorr;
     staging = rxc_reset_settings();
     foreach (staging_known[i])
       staging_known[i] = 0;
-    foreach (ring_in_valid_seen[i])
+    foreach (ring_in_valid_seen[i]) begin
       ring_in_valid_seen[i] = 0;
+      ring_in_data_seen[i] = 0;
+    end
+    frame_status = new();
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload";
     test_mode = test_name == "testmode";
@@ -2378,6 +2635,7 @@ module tb_rxcorr;
     wait (run_started);
     if (test_name == "apply") begin
       test_apply();
+      test_frame_status();
       end_test();
     end
   end
