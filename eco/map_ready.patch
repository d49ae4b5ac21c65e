diff --git a/rtl/augite_cfr.sv b/rtl/augite_cfr.sv
index fa8c9a3..4e01c28 100644
--- a/rtl/augite_cfr.sv
+++ b/rtl/augite_cfr.sv
@@ -238,12 +238,12 @@ module augite_cfr #(
     logic [LANES-1:0]       map_tone_valid;
     logic [11:0]            map_tone;
 
-    // The ready flop clears only on the second clock edge of a reset, so a tone
-    // offered in between would be taken and then lost. We hold the port low
-    // from the moment the synchronizer asserts.
+    // The ready flop clears only on the second clock edge of a reset. We hold the
+    // port low from the first edge with the registered reset, so that it changes
+    // on clk edges only. A tone taken at that edge is dropped with its symbol.
     logic [LANES-1:0] lane_ready;
 
-    assign map_ready = lane_ready & {LANES{!core_reset_sync}};
+    assign map_ready = lane_ready & {LANES{!core_reset}};
 
     for (genvar L = 0; L < LANES; L++) begin : gen_lane
         cfr_lane #(
