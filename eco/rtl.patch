diff --git a/rtl/rxc_ring.sv b/rtl/rxc_ring.sv
index 355aec3..00c01aa 100644
--- a/rtl/rxc_ring.sv
+++ b/rtl/rxc_ring.sv
@@ -32,6 +32,9 @@ module rxc_ring #(
   localparam logic [7:0] ADDR_RING    = 8'hC0;
   localparam logic [7:0] ADDR_CORE    = 8'hC1;
   localparam logic [7:0] ADDR_BEAMS   = 8'hC2;
+  localparam logic [7:0] ADDR_STATUS  = 8'hC3;
+
+  localparam logic [3:0] LAYOUT_REVISION = 4'd1;
 
   // RESET
   logic ring_released;
@@ -202,6 +205,28 @@ module rxc_ring #(
     end
   end
 
+  // FRAME STATUS
+  // A write, or a read that is not a broadcast, for this slice that ends
+  // before its third byte sets frame_cut on the edge that samples the first
+  // idle cycle. A frame dropped after the ring reset never has
+  // frame_addressed set, so it cannot set the flag.
+  logic frame_ended;
+  logic frame_short;
+  logic frame_needs_data;
+  logic frame_cut;
+
+  assign frame_ended      = in_frame && !ring_in_valid;
+  assign frame_short      = frame_addressed && position != 2'd3;
+  assign frame_needs_data = frame_op == OP_WRITE || (frame_op == OP_READ && !frame_broadcast);
+
+  always_ff @(posedge clk_r) begin
+    if (ring_reset) begin
+      frame_cut <= 1'b0;
+    end else if (frame_ended && frame_short && frame_needs_data) begin
+      frame_cut <= 1'b1;
+    end
+  end
+
   // READ DATA
   logic [8:0] read_entry;
   logic [7:0] read_value;
@@ -220,6 +245,7 @@ module rxc_ring #(
         ADDR_RING:    read_value = {6'd0, write_refused, apply_pending};
         ADDR_CORE:    read_value = {2'd0, core_flags_sync};
         ADDR_BEAMS:   read_value = 8'(BEAMS);
+        ADDR_STATUS:  read_value = {LAYOUT_REVISION, 3'd0, frame_cut};
         default:      read_value = 8'd0;
       endcase
     end
