deliberate test bug: the lane takes the applied mute one edge late, so a mute blanks from the
second edge after its apply edge.

diff -ruN a/build/eco/tx_mute/src/rtl/pbg_aligner.sv b/build/eco/tx_mute/src/rtl/pbg_aligner.sv
--- a/build/eco/tx_mute/src/rtl/pbg_aligner.sv	2026-12-22 07:18:48.577293206 +0000
+++ b/build/eco/tx_mute/src/rtl/pbg_aligner.sv	2026-12-22 07:18:48.807832758 +0000
@@ -42,8 +42,13 @@
     end
 
   // LANE REGISTER
+  logic mute_q;
+
+  always_ff @(posedge clk_tx)
+    mute_q <= mute;
+
   always_ff @(posedge clk_tx)
-    if (!rst && active && !waiting_q && blank_q == 4'd0 && !mute)
+    if (!rst && active && !waiting_q && blank_q == 4'd0 && !mute_q)
       lane_q <= gated;
     else
       lane_q <= 32'd0;
