diff -ruN a/rtl/pbg.sv b/rtl/pbg.sv
--- a/rtl/pbg.sv	2026-12-22 06:53:22.423413808 +0000
+++ b/rtl/pbg.sv	2026-12-22 06:53:39.320207340 +0000
@@ -179,6 +179,7 @@
   logic [3:0][32*FIR_TAPS-1:0] coefficients;
   logic [3:0]                  parity_error;
   logic [3:0]                  parity_inject;
+  logic [3:0]                  mute;
 
   pbg_common #(.FIR_TAPS(FIR_TAPS)) u_common (
     .clk_tx             (clk_tx),
@@ -213,7 +214,8 @@
     .coefficient_load   (coefficient_load),
     .coefficients       (coefficients),
     .parity_error       (parity_error),
-    .parity_inject      (parity_inject)
+    .parity_inject      (parity_inject),
+    .mute               (mute)
   );
 
   // CHAINS
@@ -231,6 +233,7 @@
     .fifo_raddr   (fifo_read_address),
     .restart      (restart[0]),
     .active       (chain_en_q[0]),
+    .mute         (mute[0]),
     .coarse       (coarse[0]),
     .fine         (fine[0]),
     .beam         (beam[0]),
@@ -257,6 +260,7 @@
     .fifo_raddr   (fifo_read_address),
     .restart      (restart[1]),
     .active       (chain_en_q[1]),
+    .mute         (mute[1]),
     .coarse       (coarse[1]),
     .fine         (fine[1]),
     .beam         (beam[1]),
@@ -283,6 +287,7 @@
     .fifo_raddr   (fifo_read_address),
     .restart      (restart[2]),
     .active       (chain_en_q[2]),
+    .mute         (mute[2]),
     .coarse       (coarse[2]),
     .fine         (fine[2]),
     .beam         (beam[2]),
@@ -309,6 +314,7 @@
     .fifo_raddr   (fifo_read_address),
     .restart      (restart[3]),
     .active       (chain_en_q[3]),
+    .mute         (mute[3]),
     .coarse       (coarse[3]),
     .fine         (fine[3]),
     .beam         (beam[3]),
diff -ruN a/rtl/pbg_aligner.sv b/rtl/pbg_aligner.sv
--- a/rtl/pbg_aligner.sv	2026-12-22 06:53:22.420974053 +0000
+++ b/rtl/pbg_aligner.sv	2026-12-22 06:53:32.715031282 +0000
@@ -4,6 +4,7 @@
   input  logic        clk,
   input  logic        rst,
   input  logic        active,
+  input  logic        mute,           // applied mute, one edge ahead of the lane
   input  logic        slot,
   input  logic        restart,
   input  logic [4:0]  fine,
@@ -42,7 +43,7 @@
 
   // LANE REGISTER
   always_ff @(posedge clk_tx)
-    if (!rst && active && !waiting_q && blank_q == 4'd0)
+    if (!rst && active && !waiting_q && blank_q == 4'd0 && !mute)
       lane_q <= gated;
     else
       lane_q <= 32'd0;
diff -ruN a/rtl/pbg_chain.sv b/rtl/pbg_chain.sv
--- a/rtl/pbg_chain.sv	2026-12-22 06:53:22.420616362 +0000
+++ b/rtl/pbg_chain.sv	2026-12-22 06:53:32.715325964 +0000
@@ -15,6 +15,7 @@
   input  logic [5:0]             fifo_raddr,
   input  logic                   restart,
   input  logic                   active,
+  input  logic                   mute,
   input  logic [7:0]             coarse,
   input  logic [4:0]             fine,
   input  logic [16:0]            beam,
@@ -209,6 +210,7 @@
     .clk          (gclk),
     .rst          (rst),
     .active       (active),
+    .mute         (mute),
     .slot         (slot),
     .restart      (restart),
     .fine         (fine),
diff -ruN a/rtl/pbg_common.sv b/rtl/pbg_common.sv
--- a/rtl/pbg_common.sv	2026-12-22 06:53:22.421492155 +0000
+++ b/rtl/pbg_common.sv	2026-12-22 06:53:32.715548321 +0000
@@ -39,7 +39,8 @@
   output logic                        coefficient_load,
   output logic [3:0][32*FIR_TAPS-1:0] coefficients,
   input  logic [3:0]                  parity_error,
-  output logic [3:0]                  parity_inject
+  output logic [3:0]                  parity_inject,
+  output logic [3:0]                  mute
 );
 
   // UNGATED FLOPS
@@ -131,6 +132,8 @@
     .start_level            (start_level),
     .beam                   (pending_beam),
     .applied_enable         (chain_active),
+    .apply                  (enable_load),
+    .mute                   (mute),
     .applied_index          (applied_index),
     .applied_frequency      (applied_frequency),
     .applied_beam           (applied_beam),
diff -ruN a/rtl/pbg_regs.sv b/rtl/pbg_regs.sv
--- a/rtl/pbg_regs.sv	2026-12-22 06:53:22.422321610 +0000
+++ b/rtl/pbg_regs.sv	2026-12-22 06:53:32.715841982 +0000
@@ -18,6 +18,8 @@
   output logic [3:0][16:0] beam,
   // Applied state and events
   input  logic [3:0]       applied_enable,
+  input  logic             apply,            // a load's apply edge
+  output logic [3:0]       mute,             // applied mute
   input  logic [5:0]       applied_index,
   input  logic [31:0]      applied_frequency,
   input  logic [3:0][16:0] applied_beam,
@@ -68,6 +70,7 @@
   // DECODE
   logic       register_space;
   logic       inject_space;
+  logic       mute_space;
   logic       table_space;
   logic       coefficient_space;
   logic       memory_space;
@@ -78,6 +81,7 @@
 
   assign register_space    = address_q[15:6] == 10'd0;
   assign inject_space      = address_q[15:2] == 14'h0010;
+  assign mute_space        = address_q[15:2] == 14'h0011;
   assign table_space       = address_q[15:10] == 6'b000100;
   assign coefficient_space = address_q[15:10] == 6'b001000;
   assign memory_space      = table_space | coefficient_space;
@@ -229,6 +233,30 @@
 
   assign parity_inject = inject_q;
 
+  // TRANSMIT MUTE
+  // The pending mute is applied at a load's apply edge, with the enables.
+  logic       mute_write;
+  logic [3:0] mute_q;
+  logic [3:0] mute_applied_q;
+
+  assign mute_write = perform & mute_space & write_q;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      mute_q         <= '0;
+      mute_applied_q <= '0;
+    end else begin
+      if (mute_write) begin
+        mute_q <= data_q[3:0];
+      end
+      if (apply) begin
+        mute_applied_q <= mute_q;
+      end
+    end
+  end
+
+  assign mute = mute_applied_q;
+
   // READ DATA
   logic [31:0] register_value;
   logic [31:0] memory_value;
@@ -244,7 +272,7 @@
       4'd5: register_value = {15'd0, beam_q[1]};
       4'd6: register_value = {15'd0, beam_q[2]};
       4'd7: register_value = {15'd0, beam_q[3]};
-      4'd8: register_value = {21'd0, load_outstanding, applied_index, applied_enable};
+      4'd8: register_value = {17'd0, mute_applied_q, load_outstanding, applied_index, applied_enable};
       4'd9: register_value = applied_frequency;
       4'd10: register_value = {23'd0, running, 2'd0, parity_q, underflow_q, superseded_q};
       4'd11: register_value = {16'd0, underflow_count_q};
@@ -276,6 +304,8 @@
         read_data_q <= register_value;
       end else if (inject_space) begin
         read_data_q <= {28'd0, inject_q};
+      end else if (mute_space) begin
+        read_data_q <= {28'd0, mute_q};
       end else begin
         read_data_q <= '0;
       end
