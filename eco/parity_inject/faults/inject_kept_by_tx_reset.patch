deliberate test bug: ERROR_INJECT has no reset, so rst_tx_n neither drops a waiting request nor
clears the register after power-on.

diff -ruN a/build/eco/parity_inject/src/rtl/pbg_regs.sv b/build/eco/parity_inject/src/rtl/pbg_regs.sv
--- a/build/eco/parity_inject/src/rtl/pbg_regs.sv	2026-12-21 18:25:14.536892593 +0000
+++ b/build/eco/parity_inject/src/rtl/pbg_regs.sv	2026-12-21 18:25:14.743744122 +0000
@@ -219,13 +219,8 @@
 
   assign inject_write = perform & inject_space & write_q;
 
-  always_ff @(posedge clk) begin
-    if (rst) begin
-      inject_q <= '0;
-    end else begin
-      inject_q <= ({4{inject_write}} & data_q[3:0]) | (inject_q & ~parity_event);
-    end
-  end
+  always_ff @(posedge clk)
+    inject_q <= ({4{inject_write}} & data_q[3:0]) | (inject_q & ~parity_event);
 
   assign parity_inject = inject_q;
 
