deliberate test bug: the chain error that clears a request wins over an ERROR_INJECT write of 1
at the same edge, so the new request is lost.

diff -ruN a/build/eco/parity_inject/src/rtl/pbg_regs.sv b/build/eco/parity_inject/src/rtl/pbg_regs.sv
--- a/build/eco/parity_inject/src/rtl/pbg_regs.sv	2026-12-21 20:12:05.477841195 +0000
+++ b/build/eco/parity_inject/src/rtl/pbg_regs.sv	2026-12-21 20:12:05.481147017 +0000
@@ -223,7 +223,7 @@
     if (rst) begin
       inject_q <= '0;
     end else begin
-      inject_q <= ({4{inject_write}} & data_q[3:0]) | (inject_q & ~parity_event);
+      inject_q <= (({4{inject_write}} & data_q[3:0]) | inject_q) & ~parity_event;
     end
   end
 
