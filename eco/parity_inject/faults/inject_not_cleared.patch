deliberate test bug: the error that takes a request does not clear it, so ERROR_INJECT keeps
reading 1 and the chain flags a parity error again at every later beat.

diff -ruN a/build/eco/parity_inject/src/rtl/pbg_regs.sv b/build/eco/parity_inject/src/rtl/pbg_regs.sv
--- a/build/eco/parity_inject/src/rtl/pbg_regs.sv	2026-12-21 18:25:06.750406551 +0000
+++ b/build/eco/parity_inject/src/rtl/pbg_regs.sv	2026-12-21 18:25:06.754610712 +0000
@@ -223,7 +223,7 @@
     if (rst) begin
       inject_q <= '0;
     end else begin
-      inject_q <= ({4{inject_write}} & data_q[3:0]) | (inject_q & ~parity_event);
+      inject_q <= ({4{inject_write}} & data_q[3:0]) | inject_q;
     end
   end
 
