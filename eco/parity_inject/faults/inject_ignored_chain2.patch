deliberate test bug: chain 2 never sees its error injection request, so the request waits forever
and STATUS.parity[2] is never set.

diff -ruN a/build/eco/parity_inject/src/rtl/pbg_regs.sv b/build/eco/parity_inject/src/rtl/pbg_regs.sv
--- a/build/eco/parity_inject/src/rtl/pbg_regs.sv	2026-12-21 18:25:06.726928474 +0000
+++ b/build/eco/parity_inject/src/rtl/pbg_regs.sv	2026-12-21 18:25:06.731186555 +0000
@@ -227,7 +227,7 @@
     end
   end
 
-  assign parity_inject = inject_q;
+  assign parity_inject = inject_q & 4'b1011;
 
   // READ DATA
   logic [31:0] register_value;
