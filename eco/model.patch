diff --git a/model/rxcorr_model.sv b/model/rxcorr_model.sv
index 766cbb3..58f3fea 100644
--- a/model/rxcorr_model.sv
+++ b/model/rxcorr_model.sv
@@ -458,4 +458,85 @@ package rxcorr_model_pkg;
 
   endclass
 
+
+  // RING FRAME STATUS
+  localparam bit [7:0] STATUS_ADDRESS = 8'hC3;
+  localparam bit [3:0] LAYOUT_REVISION = 4'd1;  // bits 7:4 of the status register
+
+  // Register 0xC3 of one slice, stepped once per clk_ring edge with the byte that the slice
+  // samples on it.
+  class rxc_frame_status;
+
+    bit       frame_cut;
+    bit       cut_known;                        // 0 when a frame on the release edge may have set it
+    bit       in_run;                           // a run of valid bytes is in flight
+    bit       run_taken;                        // the slice takes the run as a frame
+    bit       run_either;                       // the run began on the release edge
+    bit [7:0] header;
+    int       length;
+
+    function new();
+      frame_cut = 0;
+      cut_known = 1;
+      in_run = 0;
+      run_taken = 0;
+      run_either = 0;
+      header = 0;
+      length = 0;
+    endfunction
+
+    // A write, or a read that is not a broadcast, for this slice, that ends before its third byte.
+    function bit sets_cut(bit [7:0] first, int bytes);
+      bit ours;
+      ours = first[7] || first[3:0] == 0;
+      return ours && bytes < 3 && (first[6:5] == 2'd0 || (first[6:5] == 2'd1 && !first[7]));
+    endfunction
+
+    // release_edge marks the edge on which the ring leaves reset, where a run that begins may be
+    // taken or dropped. A run of valid bytes that meets the reset is dropped to its end.
+    function void ring_edge(bit in_reset, bit release_edge, bit valid, bit [7:0] data);
+      if (in_reset) begin
+        frame_cut = 0;
+        cut_known = 1;
+      end
+
+      if (!valid) begin
+        if (in_run && !in_reset && sets_cut(header, length)) begin
+          if (run_taken) begin
+            frame_cut = 1;
+            cut_known = 1;
+          end else if (run_either && !frame_cut)
+            cut_known = 0;
+        end
+        in_run = 0;
+        return;
+      end
+
+      if (!in_run) begin
+        in_run = 1;
+        run_taken = !in_reset;
+        run_either = in_reset && release_edge;
+        header = data;
+        length = 1;
+      end else begin
+        if (in_reset) begin
+          run_taken = 0;
+          run_either = 0;
+        end
+        if (length < 3)
+          length++;
+      end
+    endfunction
+
+    function bit [7:0] value();
+      return {LAYOUT_REVISION, 3'd0, frame_cut};
+    endfunction
+
+    // Bits that a read can be judged on.
+    function bit [7:0] mask();
+      return cut_known ? 8'hff : 8'hfe;
+    endfunction
+
+  endclass
+
 endpackage
