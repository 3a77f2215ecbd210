deliberate test bug: the register file counts a chain error flag at every edge, also while the
chain clock is stopped, so a held flag sets STATUS.parity again after its clear, as in release 1.0.

diff -ruN a/build/eco/parity_inject/src/rtl/pbg_regs.sv b/build/eco/parity_inject/src/rtl/pbg_regs.sv
--- a/build/eco/parity_inject/src/rtl/pbg_regs.sv	2026-12-21 20:12:05.538833528 +0000
+++ b/build/eco/parity_inject/src/rtl/pbg_regs.sv	2026-12-21 20:12:05.541983903 +0000
@@ -186,7 +186,7 @@
 
   assign status_write = write_register & (word == 4'd10);
   assign count_write  = write_register & (word == 4'd11);
-  assign parity_event = parity_error & chain_clocked_q;
+  assign parity_event = parity_error;
 
   always_ff @(posedge clk) begin
     if (rst) begin
