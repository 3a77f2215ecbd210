deliberate test bug: the request is carried out by inverting the phase MSB of the earlier sample
in the read register, so the injected beat fails its parity check for real but its lane words change.

diff -ruN a/build/eco/parity_inject/src/rtl/pbg_ingress_read.sv b/build/eco/parity_inject/src/rtl/pbg_ingress_read.sv
--- a/build/eco/parity_inject/src/rtl/pbg_ingress_read.sv	2026-12-21 18:25:06.777886684 +0000
+++ b/build/eco/parity_inject/src/rtl/pbg_ingress_read.sv	2026-12-21 18:25:06.782743141 +0000
@@ -25,7 +25,7 @@
 
   // READ REGISTER
   always_ff @(posedge clk)
-    data_q <= fifo_rdata;
+    data_q <= fifo_rdata ^ {33'd0, parity_inject, 30'd0};
 
   assign pair = {data_q[62:32], data_q[30:0]};
   assign parity_bad = (^data_q[31:0]) | (^data_q[63:32]);
