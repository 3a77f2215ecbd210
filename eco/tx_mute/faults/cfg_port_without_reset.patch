deliberate test bug: the clk_cfg reset does not reach the register port's flops, so an
acknowledge stays high through the reset while cfg_req is held.

diff -ruN a/build/eco/tx_mute/src/rtl/pbg_cfg_port.sv b/build/eco/tx_mute/src/rtl/pbg_cfg_port.sv
--- a/build/eco/tx_mute/src/rtl/pbg_cfg_port.sv	2026-12-22 07:05:13.527789051 +0000
+++ b/build/eco/tx_mute/src/rtl/pbg_cfg_port.sv	2026-12-22 07:05:13.722207251 +0000
@@ -37,15 +37,9 @@
   assign done = request_q & acknowledge_sync;
 
   always_ff @(posedge clk_cfg) begin
-    if (rst) begin
-      request_q     <= 1'b0;
-      acknowledge_q <= 1'b0;
-      read_data_q   <= '0;
-    end else begin
-      request_q     <= cfg_req & (request_q | ~acknowledge_sync);
-      acknowledge_q <= done;
-      read_data_q   <= (done && !request_write) ? read_data : '0;
-    end
+    request_q     <= cfg_req & (request_q | ~acknowledge_sync);
+    acknowledge_q <= done;
+    read_data_q   <= (done && !request_write) ? read_data : '0;
   end
 
   // ACCESS REGISTERS
