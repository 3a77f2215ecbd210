deliberate test bug: a check that follows a flagged check takes the request again, so two beats
checked at consecutive edges after a re-enable give two errors for one request.

diff -ruN a/build/eco/parity_inject/src/rtl/pbg_ingress_read.sv b/build/eco/parity_inject/src/rtl/pbg_ingress_read.sv
--- a/build/eco/parity_inject/src/rtl/pbg_ingress_read.sv	2026-12-21 20:12:05.509780676 +0000
+++ b/build/eco/parity_inject/src/rtl/pbg_ingress_read.sv	2026-12-21 20:12:05.513841951 +0000
@@ -47,7 +47,7 @@
       pair_write <= slot_q;
       pair_valid <= beat_q;
       pair_restart <= restart_q;
-      parity_err <= pair_valid & (parity_bad | (parity_inject & ~parity_err));
+      parity_err <= pair_valid & (parity_bad | parity_inject);
     end
   end
 
