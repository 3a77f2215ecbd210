deliberate test bug: a request is dropped at every edge where its chain's enable is not applied,
instead of waiting for the chain's next check after the enable.

diff -ruN a/build/eco/parity_inject/src/rtl/pbg_regs.sv b/build/eco/parity_inject/src/rtl/pbg_regs.sv
--- a/build/eco/parity_inject/src/rtl/pbg_regs.sv	2026-12-21 18:25:06.802261290 +0000
+++ b/build/eco/parity_inject/src/rtl/pbg_regs.sv	2026-12-21 18:25:06.806500422 +0000
@@ -223,7 +223,7 @@
     if (rst) begin
       inject_q <= '0;
     end else begin
-      inject_q <= ({4{inject_write}} & data_q[3:0]) | (inject_q & ~parity_event);
+      inject_q <= ({4{inject_write}} & data_q[3:0]) | (inject_q & ~parity_event & applied_enable);
     end
   end
 
