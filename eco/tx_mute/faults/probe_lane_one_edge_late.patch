deliberate test bug: every lane word leaves one edge late, so the FIFO reads stand one edge early
against the lane words.

--- a/build/eco/tx_mute/src/rtl/pbg_aligner.sv	2026-12-22 23:00:02.893063956 +0000
+++ b/build/eco/tx_mute/src/rtl/pbg_aligner.sv	2026-12-22 23:00:03.027943728 +0000
@@ -19,6 +19,7 @@
   logic [31:0] gated;
   logic        waiting_q;
   logic [3:0]  blank_q;
+  logic [31:0] lane_early_q;
 
   // FINE SHIFT AND GATING
   always_ff @(posedge clk)
@@ -44,8 +45,11 @@
   // LANE REGISTER
   always_ff @(posedge clk_tx)
     if (!rst && active && !waiting_q && blank_q == 4'd0 && !mute)
-      lane_q <= gated;
+      lane_early_q <= gated;
     else
-      lane_q <= 32'd0;
+      lane_early_q <= 32'd0;
+
+  always_ff @(posedge clk_tx)
+    lane_q <= lane_early_q;
 
 endmodule
