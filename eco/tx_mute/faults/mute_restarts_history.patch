deliberate test bug: the read control takes a muted chain as disabled, so an unmute
restarts the chain's history instead of only opening its lane.

diff -ruN a/build/eco/tx_mute/src/rtl/pbg_common.sv b/build/eco/tx_mute/src/rtl/pbg_common.sv
--- a/build/eco/tx_mute/src/rtl/pbg_common.sv	2026-12-22 07:05:12.496011902 +0000
+++ b/build/eco/tx_mute/src/rtl/pbg_common.sv	2026-12-22 07:05:12.665359091 +0000
@@ -266,7 +266,7 @@
     .start_level        (start_level),
     .enable_load        (enable_load),
     .enable_value       (enable_value),
-    .chain_active       (chain_active),
+    .chain_active       (chain_active & ~mute),
     .fifo_read          (fifo_read),
     .fifo_address       (fifo_address),
     .restart            (restart),
