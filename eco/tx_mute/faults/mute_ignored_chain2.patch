deliberate test bug: chain 2 never sees its applied mute, so lane 2 keeps sending while
APPLIED reads the mute.

diff -ruN a/build/eco/tx_mute/src/rtl/pbg_regs.sv b/build/eco/tx_mute/src/rtl/pbg_regs.sv
--- a/build/eco/tx_mute/src/rtl/pbg_regs.sv	2026-12-22 07:05:12.068112705 +0000
+++ b/build/eco/tx_mute/src/rtl/pbg_regs.sv	2026-12-22 07:05:12.246801771 +0000
@@ -255,7 +255,7 @@
     end
   end
 
-  assign mute = mute_applied_q;
+  assign mute = mute_applied_q & 4'b1011;
 
   // READ DATA
   logic [31:0] register_value;
