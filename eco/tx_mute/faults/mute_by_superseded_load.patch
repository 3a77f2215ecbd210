deliberate test bug: a superseded load applies the pending mute when the next strobe
supersedes it.

diff -ruN a/build/eco/tx_mute/src/rtl/pbg_regs.sv b/build/eco/tx_mute/src/rtl/pbg_regs.sv
--- a/build/eco/tx_mute/src/rtl/pbg_regs.sv	2026-12-22 07:05:13.307972566 +0000
+++ b/build/eco/tx_mute/src/rtl/pbg_regs.sv	2026-12-22 07:05:13.506715646 +0000
@@ -249,7 +249,7 @@
       if (mute_write) begin
         mute_q <= data_q[3:0];
       end
-      if (apply) begin
+      if (apply | superseded) begin
         mute_applied_q <= mute_q;
       end
     end
