deliberate test bug: a read of MUTE returns the applied mute instead of the pending one.

diff -ruN a/build/eco/tx_mute/src/rtl/pbg_regs.sv b/build/eco/tx_mute/src/rtl/pbg_regs.sv
--- a/build/eco/tx_mute/src/rtl/pbg_regs.sv	2026-12-22 07:05:12.874982302 +0000
+++ b/build/eco/tx_mute/src/rtl/pbg_regs.sv	2026-12-22 07:05:13.049476632 +0000
@@ -305,7 +305,7 @@
       end else if (inject_space) begin
         read_data_q <= {28'd0, inject_q};
       end else if (mute_space) begin
-        read_data_q <= {28'd0, mute_q};
+        read_data_q <= {28'd0, mute_applied_q};
       end else begin
         read_data_q <= '0;
       end
