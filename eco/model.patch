diff --git a/model/rxcorr_model.sv b/model/rxcorr_model.sv
index 5f63346..766cbb3 100644
--- a/model/rxcorr_model.sv
+++ b/model/rxcorr_model.sv
@@ -26,6 +26,7 @@ package rxcorr_model_pkg;
     bit [8:0] delay [64];
     bit [3:0] weights;
     bit [2:0] shift;
+    bit [7:0] mute;                             // bit c takes channel c out of every beam
   } rxc_settings_t;
 
   typedef struct {
@@ -45,6 +46,7 @@ package rxcorr_model_pkg;
       settings.delay[entry] = 0;
     settings.weights = 0;
     settings.shift = 3;
+    settings.mute = 0;
     return settings;
   endfunction
 
@@ -321,6 +323,8 @@ package rxcorr_model_pkg;
         sum_q[f] = 0;
       end
       for (int c = 0; c < 8; c++) begin
+        if (active.mute[c])
+          continue;
         whole = rxc_delay_samples(active.delay[8 * b + c]);
         fraction = int'(active.delay[8 * b + c]) % 4;
         slot = ((samples - whole) % STORE_DEPTH + STORE_DEPTH) % STORE_DEPTH;
