deliberate test bug: a STATUS write of 1 to a parity bit wins over the chain error that sets
the bit at the same edge, so that error is lost.

diff -ruN a/build/eco/parity_inject/src/rtl/pbg_regs.sv b/build/eco/parity_inject/src/rtl/pbg_regs.sv
--- a/build/eco/parity_inject/src/rtl/pbg_regs.sv	2026-12-21 20:12:05.436224657 +0000
+++ b/build/eco/parity_inject/src/rtl/pbg_regs.sv	2026-12-21 20:12:05.443117273 +0000
@@ -197,7 +197,7 @@
     end else begin
       superseded_q <= superseded | (superseded_q & ~(status_write & data_q[0]));
       underflow_q  <= underflow | (underflow_q & ~(status_write & data_q[1]));
-      parity_q     <= parity_event | (parity_q & ~({4{status_write}} & data_q[5:2]));
+      parity_q     <= (parity_event | parity_q) & ~({4{status_write}} & data_q[5:2]);
       chain_clocked_q <= applied_enable;
     end
   end
