deliberate test bug: the check also takes a request at a slot that gives a zero pair, so a request
made while no stream runs is taken by an idle slot.

diff -ruN a/build/eco/parity_inject/src/rtl/pbg_ingress_read.sv b/build/eco/parity_inject/src/rtl/pbg_ingress_read.sv
--- a/build/eco/parity_inject/src/rtl/pbg_ingress_read.sv	2026-12-21 18:25:14.780825865 +0000
+++ b/build/eco/parity_inject/src/rtl/pbg_ingress_read.sv	2026-12-21 18:25:14.786968246 +0000
@@ -47,7 +47,7 @@
       pair_write <= slot_q;
       pair_valid <= beat_q;
       pair_restart <= restart_q;
-      parity_err <= pair_valid & (parity_bad | (parity_inject & ~parity_err));
+      parity_err <= (pair_valid & parity_bad) | (pair_write & parity_inject & ~parity_err);
     end
   end
 
