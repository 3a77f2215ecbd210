deliberate test bug: APPLIED[14:11] returns the pending mute instead of the applied one.

diff -ruN a/build/eco/tx_mute/src/rtl/pbg_regs.sv b/build/eco/tx_mute/src/rtl/pbg_regs.sv
--- a/build/eco/tx_mute/src/rtl/pbg_regs.sv	2026-12-22 07:05:13.081047181 +0000
+++ b/build/eco/tx_mute/src/rtl/pbg_regs.sv	2026-12-22 07:05:13.274460697 +0000
@@ -272,7 +272,7 @@
       4'd5: register_value = {15'd0, beam_q[1]};
       4'd6: register_value = {15'd0, beam_q[2]};
       4'd7: register_value = {15'd0, beam_q[3]};
-      4'd8: register_value = {17'd0, mute_applied_q, load_outstanding, applied_index, applied_enable};
+      4'd8: register_value = {17'd0, mute_q, load_outstanding, applied_index, applied_enable};
       4'd9: register_value = applied_frequency;
       4'd10: register_value = {23'd0, running, 2'd0, parity_q, underflow_q, superseded_q};
       4'd11: register_value = {16'd0, underflow_count_q};
