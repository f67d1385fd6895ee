diff --git a/rtl/rxc_beamformer.sv b/rtl/rxc_beamformer.sv
index c8f5814..218858e 100644
--- a/rtl/rxc_beamformer.sv
+++ b/rtl/rxc_beamformer.sv
@@ -12,6 +12,7 @@ module rxc_beamformer #(
   input  logic            store_tag,
   input  logic            store_second,
   input  logic [64*9-1:0] act_delay,
+  input  logic [7:0]      act_mute,
   output logic            bf_valid,
   output logic [3:0]      bf_slot,
   output logic [18:0]     bf_data,
@@ -118,17 +119,20 @@ module rxc_beamformer #(
   logic [4*7-1:0] read_address;
   logic [4*2-1:0] rotation;
   logic [4*2-1:0] fraction;
+  logic [3:0]     muted;
 
   rxc_bf_delays #(.BEAMS(BEAMS)) u_delays (
     .clk_f         (clk_f),
     .rst_f         (rst_f),
     .load          (frame_start && written_tag),
     .act_delay     (act_delay),
+    .act_mute      (act_mute),
     .select_slot   (select_slot),
     .frame_address (frame_address),
     .read_address  (read_address),
     .rotation      (rotation),
-    .fraction      (fraction)
+    .fraction      (fraction),
+    .muted         (muted)
   );
 
   // SAMPLE STORE
@@ -150,10 +154,12 @@ module rxc_beamformer #(
   // Rotation and fraction wait for the macro read, and the partial sums take them a cycle ahead of the data.
   logic [4*2-1:0] rotation_wait;
   logic [4*2-1:0] fraction_wait;
+  logic [3:0]     muted_wait;
 
   always_ff @(posedge clk_f) begin
     rotation_wait <= rotation;
     fraction_wait <= fraction;
+    muted_wait    <= muted;
   end
 
   // PARTIAL SUMS
@@ -166,6 +172,7 @@ module rxc_beamformer #(
     .half      (stage_slot[2][0]),
     .rotation  (rotation_wait),
     .fraction  (fraction_wait),
+    .muted     (muted_wait),
     .odd       (stage_slot[4][0]),
     .sum_i     (sum_i),
     .sum_q     (sum_q)
diff --git a/rtl/rxc_bf_delays.sv b/rtl/rxc_bf_delays.sv
index 7a3a9ec..6bc05bf 100644
--- a/rtl/rxc_bf_delays.sv
+++ b/rtl/rxc_bf_delays.sv
@@ -6,11 +6,13 @@ module rxc_bf_delays #(
   input  logic            rst_f,
   input  logic            load,
   input  logic [64*9-1:0] act_delay,
+  input  logic [7:0]      act_mute,
   input  logic [3:0]      select_slot,
   input  logic [6:0]      frame_address,
   output logic [4*7-1:0]  read_address,
   output logic [4*2-1:0]  rotation,
-  output logic [4*2-1:0]  fraction
+  output logic [4*2-1:0]  fraction,
+  output logic [3:0]      muted
 );
 
   // DELAY COPY
@@ -32,6 +34,17 @@ module rxc_bf_delays #(
     end
   end
 
+  // MUTE COPY
+  logic [7:0] mute_copy;
+
+  always_ff @(posedge clk_f) begin
+    if (rst_f) begin
+      mute_copy <= '0;
+    end else if (load) begin
+      mute_copy <= act_mute;
+    end
+  end
+
   // SELECTION
   // Macro m reads channel 2m + slot[0] of beam slot[3:1].
   for (genvar macro = 0; macro < 4; macro++) begin : g_macro
@@ -47,6 +60,7 @@ module rxc_bf_delays #(
       read_address[7*macro +: 7] <= frame_address - integer_delay;
       rotation[2*macro +: 2]     <= integer_delay[1:0];
       fraction[2*macro +: 2]     <= delay[1:0];
+      muted[macro]               <= mute_copy[{2'(macro), select_slot[0]}];
     end
   end
 
diff --git a/rtl/rxc_bf_partial.sv b/rtl/rxc_bf_partial.sv
index b8dad5f..e407519 100644
--- a/rtl/rxc_bf_partial.sv
+++ b/rtl/rxc_bf_partial.sv
@@ -5,6 +5,7 @@ module rxc_bf_partial (
   input  logic             half,
   input  logic [4*2-1:0]   rotation,
   input  logic [4*2-1:0]   fraction,
+  input  logic [3:0]       muted,
   input  logic             odd,
   output logic [4*19-1:0]  sum_i,
   output logic [4*19-1:0]  sum_q
@@ -19,7 +20,8 @@ module rxc_bf_partial (
 
   // ROTATION BY (-j)^D
   // The field selects are decoded while the macro reads, so the captured word passes a single
-  // AND-OR level before the negation.
+  // AND-OR level before the negation. A muted channel selects no field and reads as zero, which
+  // keeps the mute off the sum path.
   logic [3:0]  field [4];  // one-hot field of the word that becomes I
   logic [3:0]  negate_i;
   logic [3:0]  negate_q;
@@ -38,7 +40,7 @@ module rxc_bf_partial (
     assign swap = rotation[2*channel];
 
     always_ff @(posedge clk_f) begin
-      field[channel]    <= 4'b0001 << {half, swap};
+      field[channel]    <= muted[channel] ? 4'b0000 : 4'b0001 << {half, swap};
       negate_i[channel] <= rotation[2*channel+1];
       negate_q[channel] <= rotation[2*channel+1] ^ rotation[2*channel];
       bin[channel]      <= fraction[2*channel +: 2];
diff --git a/rtl/rxc_ring.sv b/rtl/rxc_ring.sv
index c5ebd0b..355aec3 100644
--- a/rtl/rxc_ring.sv
+++ b/rtl/rxc_ring.sv
@@ -11,6 +11,7 @@ module rxc_ring #(
   output logic [64*9-1:0] stage_delay,
   output logic [3:0]      stage_weights,
   output logic [2:0]      stage_shift,
+  output logic [7:0]      stage_mute,
   output logic            apply_req,
   input  logic            apply_ack,
   input  logic            fire_error,
@@ -27,6 +28,7 @@ module rxc_ring #(
 
   localparam logic [7:0] ADDR_WEIGHTS = 8'h80;
   localparam logic [7:0] ADDR_SHIFT   = 8'h81;
+  localparam logic [7:0] ADDR_MUTE    = 8'h82;
   localparam logic [7:0] ADDR_RING    = 8'hC0;
   localparam logic [7:0] ADDR_CORE    = 8'hC1;
   localparam logic [7:0] ADDR_BEAMS   = 8'hC2;
@@ -167,6 +169,22 @@ module rxc_ring #(
     end
   end
 
+  // MUTE STAGING
+  // Unlike the rest of the staging set, the mask clears on the first clk_ring
+  // edge after the ring leaves reset, so a host that never writes it mutes
+  // nothing. Clearing it at the reset's start instead could let a firing in
+  // the cancel window load the staged set without its mask.
+  logic ring_reset_last;
+
+  always_ff @(posedge clk_r) begin
+    ring_reset_last <= ring_reset;
+    if (ring_reset_last && !ring_reset) begin
+      stage_mute <= 8'd0;
+    end else if (write_accept && address == ADDR_MUTE) begin
+      stage_mute <= ring_in_data;
+    end
+  end
+
   // RING FLAGS
   logic write_refused;
 
@@ -198,6 +216,7 @@ module rxc_ring #(
       case (address)
         ADDR_WEIGHTS: read_value = {4'd0, stage_weights};
         ADDR_SHIFT:   read_value = {5'd0, stage_shift};
+        ADDR_MUTE:    read_value = stage_mute;
         ADDR_RING:    read_value = {6'd0, write_refused, apply_pending};
         ADDR_CORE:    read_value = {2'd0, core_flags_sync};
         ADDR_BEAMS:   read_value = 8'(BEAMS);
diff --git a/rtl/rxc_settings.sv b/rtl/rxc_settings.sv
index dc0e6af..9fd524c 100644
--- a/rtl/rxc_settings.sv
+++ b/rtl/rxc_settings.sv
@@ -10,11 +10,13 @@ module rxc_settings #(
   input  logic [64*9-1:0] stage_delay,
   input  logic [3:0]      stage_weights,
   input  logic [2:0]      stage_shift,
+  input  logic [7:0]      stage_mute,
   input  logic            fire_accept,
   input  logic            fire_accept_second,
   output logic [64*9-1:0] act_delay,
   output logic [3:0]      act_weights,
   output logic [2:0]      act_shift,
+  output logic [7:0]      act_mute,
   output logic            apply_on_second
 );
 
@@ -87,9 +89,11 @@ module rxc_settings #(
     if (rst_q) begin
       act_weights <= 4'd0;
       act_shift   <= 3'd3;
+      act_mute    <= 8'd0;
     end else if (load) begin
       act_weights <= stage_weights;
       act_shift   <= stage_shift;
+      act_mute    <= stage_mute;
     end
   end
 
diff --git a/rtl/rxcorr.sv b/rtl/rxcorr.sv
index 8760fd6..e5f57f8 100644
--- a/rtl/rxcorr.sv
+++ b/rtl/rxcorr.sv
@@ -70,11 +70,13 @@ module rxcorr #(
   logic [64*9-1:0] stage_delay;
   logic [3:0]      stage_weights;
   logic [2:0]      stage_shift;
+  logic [7:0]      stage_mute;
   logic            apply_req;
   logic            apply_ack;
   logic [64*9-1:0] act_delay;
   logic [3:0]      act_weights;
   logic [2:0]      act_shift;
+  logic [7:0]      act_mute;
   logic            fire_accept;
   logic            fire_accept_second;
   logic            fire_error;
@@ -92,6 +94,7 @@ module rxcorr #(
     .stage_delay     (stage_delay),
     .stage_weights   (stage_weights),
     .stage_shift     (stage_shift),
+    .stage_mute      (stage_mute),
     .apply_req       (apply_req),
     .apply_ack       (apply_ack),
     .fire_error      (fire_error),
@@ -111,11 +114,13 @@ module rxcorr #(
     .stage_delay        (stage_delay),
     .stage_weights      (stage_weights),
     .stage_shift        (stage_shift),
+    .stage_mute         (stage_mute),
     .fire_accept        (fire_accept),
     .fire_accept_second (fire_accept_second),
     .act_delay          (act_delay),
     .act_weights        (act_weights),
     .act_shift          (act_shift),
+    .act_mute           (act_mute),
     .apply_on_second    (apply_on_second)
   );
 
@@ -161,6 +166,7 @@ module rxcorr #(
     .store_tag    (store_tag),
     .store_second (store_second),
     .act_delay    (act_delay),
+    .act_mute     (act_mute),
     .bf_valid     (bf_valid),
     .bf_slot      (bf_slot),
     .bf_data      (bf_data),
