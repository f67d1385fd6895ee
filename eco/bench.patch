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
index a5ba46c..56d0f0b 100644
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
@@ -2049,6 +2059,242 @@ module tb_rxcorr;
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
+  // The frame, one idle cycle, and a read of 0xC3 whose header comes in the next cycle. A whole
+  // write for this slice is staged, and a whole read's third byte is left to the read checks.
+  task automatic cut_and_read(bit [7:0] bytes [$], bit expected);
+    bit [7:0] seen [$];
+    bit [7:0] value;
+    bit       whole;
+    realtime  ended;
+    string    text;
+    whole = bytes.size() >= 3 && frame_is_ours(bytes[0]);
+    if (whole && bytes[0][6:5] == 2'd0) begin
+      if (pending_state($realtime) != 0)
+        report_error($sformatf("bench: %s: a whole write with an apply pending", status_case));
+      stage(bytes[1], bytes[2]);
+    end
+    ring_frame(bytes, seen);
+    check_pass(bytes, seen, whole && bytes[0][6:5] == 2'd1 && !bytes[0][7]);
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
+  // FRAME TABLE
+  // One row a frame, with its bytes first byte lowest and the frame_cut that a read right after
+  // it must show. The rows run in a loop, which keeps the code generated for the run small.
+  string     row_case [$];
+  int        row_length [$];
+  bit [39:0] row_bytes [$];
+  bit        row_cut [$];
+
+  function automatic void add_row(string name, int length, bit [39:0] bytes, bit cut);
+    row_case.push_back(name);
+    row_length.push_back(length);
+    row_bytes.push_back(bytes);
+    row_cut.push_back(cut);
+  endfunction
+
+  // Cut writes use address 0x0a, which no whole write here changes.
+  function automatic void fill_rows();
+    add_row("write cut after its header", 1, 'h00, 1);
+    add_row("write cut after its address", 2, 'h0a_00, 1);
+    add_row("read cut after its header", 1, 'h20, 1);
+    add_row("read cut after its address", 2, 'hc3_20, 1);
+    add_row("broadcast write cut after its header", 1, 'h80, 1);
+    add_row("broadcast write cut after its address", 2, 'h0a_85, 1);
+    add_row("broadcast read cut", 1, 'ha0, 0);
+    add_row("broadcast read cut", 2, 'hc3_a0, 0);
+    add_row("broadcast read cut", 2, 'h0a_a6, 0);
+    add_row("frames for other slices cut", 1, 'h03, 0);
+    add_row("frames for other slices cut", 2, 'h0a_0f, 0);
+    add_row("frames for other slices cut", 1, 'h21, 0);
+    add_row("frames for other slices cut", 2, 'hc3_2a, 0);
+    add_row("none frames cut", 1, 'h60, 0);
+    add_row("none frames cut", 2, 'h0a_60, 0);
+    add_row("none frames cut", 1, 'he0, 0);
+    add_row("none frames cut", 2, 'h0a_e4, 0);
+    add_row("apply frames", 1, 'h40, 0);
+    add_row("apply frames", 2, 'h0a_40, 0);
+    add_row("apply frames", 1, 'hc0, 0);
+    add_row("whole frames", 3, 'ha5_0c_00, 0);
+    add_row("whole frames", 3, 'h3c_0e_80, 0);
+    add_row("whole frames", 3, 'h99_0a_20, 0);
+    add_row("frames with surplus bytes", 4, 'h01_6d_0b_00, 0);
+    add_row("frames with surplus bytes", 5, 'h97_98_99_0b_20, 0);
+    add_row("frames with surplus bytes", 4, 'h34_12_0a_60, 0);
+  endfunction
+
+  task automatic test_frame_status();
+    bit [7:0] value;
+    bit [7:0] bytes [$];
+    int       registers [5] = '{10, 11, 12, 14, 'hc0};
+    bit [7:0] written [4] = '{8'hff, 8'h01, 8'h00, 8'hee};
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
+    // one frame at a time, a ring reset before each case; the first apply header starts an
+    // apply, which the next case's reset cancels
+    ring_write(10, 8'h5a);
+    fill_rows();
+    foreach (row_bytes[r]) begin
+      if (r == 0 || row_case[r] != row_case[r - 1])
+        status_case_start(row_case[r]);
+      bytes.delete();
+      for (int i = 0; i < row_length[r]; i++)
+        bytes.push_back(row_bytes[r][8 * i +: 8]);
+      cut_and_read(bytes, row_cut[r]);
+    end
+    foreach (registers[i])
+      check_register(registers[i]);
+
+    status_case_start("write cut while an apply is pending");
+    expect_ring_flags(8'h00, "before the apply");
+    ring_apply();
+    wait_ns(4.0 * RING_PERIOD);
+    expect_ring_flags(8'h01, "with the apply pending");
+    cut_and_read('{8'h00, 8'h0c}, 1);
+    expect_ring_flags(8'h01, "after the cut write");
+    ring_write(12, 8'h72);
+    expect_ring_flags(8'h03, "after a whole write");
+    expect_frame_cut(1, "after a whole write");
+    check_register(12);
+
+    status_case_start("ring reset");
+    cut_and_read('{8'h20, 8'h0c}, 1);
+    headers_in_reset(12);
+    expect_frame_cut(0, "in the first cycle after the release");
+    for (int after = 1; after <= 2; after++) begin
+      run_across_reset(after);
+      expect_frame_cut(0, $sformatf("after a run cut by the reset, %0d bytes after the release",
+                                    after));
+    end
+    ring_reset_low(8);
+    cut_and_read('{8'h00}, 1);
+
+    // ff and a broadcast 01 with frame_cut clear, 00 and ee with it set
+    status_case_start("writes to C3");
+    foreach (written[i]) begin
+      if (i == 2)
+        cut_and_read('{8'h00, STATUS_ADDRESS}, 1);
+      ring_write(STATUS_ADDRESS, written[i], 4'd0, i == 1);
+      expect_frame_cut(i >= 2, $sformatf("after a write of %02h", written[i]));
+    end
+    expect_ring_flags(8'h00, "after the writes");
+
+    status_case_start("C0 beside frame_cut");
+    cut_and_read('{8'h00}, 1);
+    expect_ring_flags(8'h00, "with frame_cut set");
+    ring_write('hc0, 8'hff);
+    expect_ring_flags(8'h00, "after a write to C0");
+
+    // One read with the core held in reset before div_sync, one after the release. A fork here
+    // would not survive the split of this long process into functions.
+    status_case_start("core reset");
+    cut_and_read('{8'h20}, 1);
+    core_reset_low(4);
+    expect_frame_cut(1, "with the core in reset");
+    check_register('hc1);
+    pulse_div_sync(4);
+    warm_up();
+    expect_frame_cut(1, "after the core's release");
+    check_status();
+  endtask
+
   // TEST MODE
   // Every clock is clk_f here, so ring bytes and ADC ports are taken on each clk_f edge.
   task automatic check_flags(bit [7:0] expected, string when);
@@ -2282,8 +2528,11 @@ module tb_rxcorr;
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
@@ -2321,6 +2570,8 @@ module tb_rxcorr;
 
   // Each test runs in a process of its own, which keeps the code that the
   // simulator generates for one process small enough to compile quickly.
+  bit apply_done = 0;                           // the frame status cases follow in the apply run
+
   task automatic end_test();
     note($sformatf("%0d envelope words checked, %0d applies loaded", words_checked, loads));
     finish_run();
@@ -2378,10 +2629,16 @@ module tb_rxcorr;
     wait (run_started);
     if (test_name == "apply") begin
       test_apply();
-      end_test();
+      apply_done = 1;
     end
   end
 
+  initial begin
+    wait (apply_done);
+    test_frame_status();
+    end_test();
+  end
+
   initial begin
     wait (run_started);
     if (test_name == "delays") begin
