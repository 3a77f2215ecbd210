deliberate test bug: the mute is applied when MUTE is written instead of at a load's apply
edge.

diff -ruN a/build/eco/tx_mute/src/rtl/pbg_regs.sv b/build/eco/tx_mute/src/rtl/pbg_regs.sv
--- a/build/eco/tx_mute/src/rtl/pbg_regs.sv	2026-12-22 07:05:12.274915257 +0000
+++ b/build/eco/tx_mute/src/rtl/pbg_regs.sv	2026-12-22 07:05:12.465886463 +0000
@@ -249,8 +249,8 @@
       if (mute_write) begin
         mute_q <= data_q[3:0];
       end
-      if (apply) begin
-        mute_applied_q <= mute_q;
+      if (mute_write) begin
+        mute_applied_q <= data_q[3:0];
       end
     end
   end
