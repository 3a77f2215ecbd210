deliberate test bug: MUTE and the applied mute have no reset, so rst_tx_n leaves
them as they were.

diff -ruN a/build/eco/tx_mute/src/rtl/pbg_regs.sv b/build/eco/tx_mute/src/rtl/pbg_regs.sv
--- a/build/eco/tx_mute/src/rtl/pbg_regs.sv	2026-12-22 07:05:12.695541938 +0000
+++ b/build/eco/tx_mute/src/rtl/pbg_regs.sv	2026-12-22 07:05:12.853396797 +0000
@@ -242,16 +242,11 @@
   assign mute_write = perform & mute_space & write_q;
 
   always_ff @(posedge clk) begin
-    if (rst) begin
-      mute_q         <= '0;
-      mute_applied_q <= '0;
-    end else begin
-      if (mute_write) begin
-        mute_q <= data_q[3:0];
-      end
-      if (apply) begin
-        mute_applied_q <= mute_q;
-      end
+    if (mute_write) begin
+      mute_q <= data_q[3:0];
+    end
+    if (apply) begin
+      mute_applied_q <= mute_q;
     end
   end
 
