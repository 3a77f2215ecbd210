diff -ruN a/rtl/pbg.sv b/rtl/pbg.sv
--- a/rtl/pbg.sv	2026-12-21 18:13:01.788767057 +0000
+++ b/rtl/pbg.sv	2026-12-21 18:13:20.365779984 +0000
@@ -178,6 +178,7 @@
   logic                        coefficient_load;
   logic [3:0][32*FIR_TAPS-1:0] coefficients;
   logic [3:0]                  parity_error;
+  logic [3:0]                  parity_inject;
 
   pbg_common #(.FIR_TAPS(FIR_TAPS)) u_common (
     .clk_tx             (clk_tx),
@@ -211,7 +212,8 @@
     .carrier_freq       (carrier_freq),
     .coefficient_load   (coefficient_load),
     .coefficients       (coefficients),
-    .parity_error       (parity_error)
+    .parity_error       (parity_error),
+    .parity_inject      (parity_inject)
   );
 
   // CHAINS
@@ -236,6 +238,7 @@
     .carrier_freq (carrier_freq),
     .coef_load    (coefficient_load),
     .coef         (coefficients[0]),
+    .parity_inject (parity_inject[0]),
     .parity_err   (parity_error[0]),
     .lane         (lane0_data)
   );
@@ -261,6 +264,7 @@
     .carrier_freq (carrier_freq),
     .coef_load    (coefficient_load),
     .coef         (coefficients[1]),
+    .parity_inject (parity_inject[1]),
     .parity_err   (parity_error[1]),
     .lane         (lane1_data)
   );
@@ -286,6 +290,7 @@
     .carrier_freq (carrier_freq),
     .coef_load    (coefficient_load),
     .coef         (coefficients[2]),
+    .parity_inject (parity_inject[2]),
     .parity_err   (parity_error[2]),
     .lane         (lane2_data)
   );
@@ -311,6 +316,7 @@
     .carrier_freq (carrier_freq),
     .coef_load    (coefficient_load),
     .coef         (coefficients[3]),
+    .parity_inject (parity_inject[3]),
     .parity_err   (parity_error[3]),
     .lane         (lane3_data)
   );
diff -ruN a/rtl/pbg_chain.sv b/rtl/pbg_chain.sv
--- a/rtl/pbg_chain.sv	2026-12-21 18:13:01.788958265 +0000
+++ b/rtl/pbg_chain.sv	2026-12-21 18:13:20.365220692 +0000
@@ -22,6 +22,7 @@
   input  logic [31:0]            carrier_freq,
   input  logic                   coef_load,
   input  logic [32*FIR_TAPS-1:0] coef,
+  input  logic                   parity_inject,
   output logic                   parity_err,
   output logic [31:0]            lane
 );
@@ -76,6 +77,7 @@
     .restart      (restart),
     .fifo_read    (fifo_read),
     .fifo_rdata   (fifo_rdata),
+    .parity_inject (parity_inject),
     .pair_write   (pair_write),
     .pair_valid   (pair_valid),
     .pair_restart (pair_restart),
diff -ruN a/rtl/pbg_common.sv b/rtl/pbg_common.sv
--- a/rtl/pbg_common.sv	2026-12-21 18:13:01.789054577 +0000
+++ b/rtl/pbg_common.sv	2026-12-21 18:13:20.365471009 +0000
@@ -38,7 +38,8 @@
   output logic [31:0]                 carrier_freq,
   output logic                        coefficient_load,
   output logic [3:0][32*FIR_TAPS-1:0] coefficients,
-  input  logic [3:0]                  parity_error
+  input  logic [3:0]                  parity_error,
+  output logic [3:0]                  parity_inject
 );
 
   // UNGATED FLOPS
@@ -137,6 +138,7 @@
     .superseded             (superseded),
     .underflow              (underflow),
     .parity_error           (parity_error),
+    .parity_inject          (parity_inject),
     .running                (running),
     .memory_request         (memory_request),
     .memory_write           (memory_write),
diff -ruN a/rtl/pbg_ingress_read.sv b/rtl/pbg_ingress_read.sv
--- a/rtl/pbg_ingress_read.sv	2026-12-21 18:13:01.789222870 +0000
+++ b/rtl/pbg_ingress_read.sv	2026-12-21 18:17:13.030964767 +0000
@@ -7,6 +7,7 @@
   input  logic        restart,
   output logic        fifo_read,
   input  logic [63:0] fifo_rdata,
+  input  logic        parity_inject, // the next beat checked counts as bad
   output logic        pair_write,    // the pair is written to the delay memories at the next edge
   output logic        pair_valid,    // a FIFO beat, not a zero pair
   output logic        pair_restart,
@@ -46,7 +47,7 @@
       pair_write <= slot_q;
       pair_valid <= beat_q;
       pair_restart <= restart_q;
-      parity_err <= pair_valid & parity_bad;
+      parity_err <= pair_valid & (parity_bad | (parity_inject & ~parity_err));
     end
   end
 
diff -ruN a/rtl/pbg_regs.sv b/rtl/pbg_regs.sv
--- a/rtl/pbg_regs.sv	2026-12-21 18:13:01.789349612 +0000
+++ b/rtl/pbg_regs.sv	2026-12-21 18:17:13.033375721 +0000
@@ -25,6 +25,7 @@
   input  logic             superseded,       // pulse
   input  logic             underflow,        // pulse
   input  logic [3:0]       parity_error,     // pulses
+  output logic [3:0]       parity_inject,
   input  logic             running,
   // Table and coefficient memory access
   output logic             memory_request,   // the access takes place at the next edge
@@ -66,6 +67,7 @@
 
   // DECODE
   logic       register_space;
+  logic       inject_space;
   logic       table_space;
   logic       coefficient_space;
   logic       memory_space;
@@ -75,6 +77,7 @@
   logic       stage_write;
 
   assign register_space    = address_q[15:6] == 10'd0;
+  assign inject_space      = address_q[15:2] == 14'h0010;
   assign table_space       = address_q[15:10] == 6'b000100;
   assign coefficient_space = address_q[15:10] == 6'b001000;
   assign memory_space      = table_space | coefficient_space;
@@ -170,25 +173,32 @@
   assign coefficient_write_data = {data_q, staging_q};
 
   // STATUS
+  // A chain's error flag stays as it is while its clock is stopped, so it
+  // counts only at the edge after one that the chain's clock gave.
   logic       status_write;
   logic       count_write;
   logic       superseded_q;
   logic       underflow_q;
   logic [3:0] parity_q;
+  logic [3:0] chain_clocked_q;
+  logic [3:0] parity_event;
   logic [15:0] underflow_count_q;
 
   assign status_write = write_register & (word == 4'd10);
   assign count_write  = write_register & (word == 4'd11);
+  assign parity_event = parity_error & chain_clocked_q;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       superseded_q <= 1'b0;
       underflow_q  <= 1'b0;
       parity_q     <= '0;
+      chain_clocked_q <= '0;
     end else begin
       superseded_q <= superseded | (superseded_q & ~(status_write & data_q[0]));
       underflow_q  <= underflow | (underflow_q & ~(status_write & data_q[1]));
-      parity_q     <= parity_error | (parity_q & ~({4{status_write}} & data_q[5:2]));
+      parity_q     <= parity_event | (parity_q & ~({4{status_write}} & data_q[5:2]));
+      chain_clocked_q <= applied_enable;
     end
   end
 
@@ -200,6 +210,25 @@
     end
   end
 
+  // ERROR INJECTION
+  // A write of 1 requests one error, and the chain's next error clears it.
+  // The write wins at the edge of an error, so a request written then waits
+  // for the next beat.
+  logic       inject_write;
+  logic [3:0] inject_q;
+
+  assign inject_write = perform & inject_space & write_q;
+
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      inject_q <= '0;
+    end else begin
+      inject_q <= ({4{inject_write}} & data_q[3:0]) | (inject_q & ~parity_event);
+    end
+  end
+
+  assign parity_inject = inject_q;
+
   // READ DATA
   logic [31:0] register_value;
   logic [31:0] memory_value;
@@ -243,7 +272,13 @@
     if (readback_q && !rst) begin
       read_data_q <= memory_value;
     end else if (perform && !write_q && !memory_space) begin
-      read_data_q <= register_space ? register_value : '0;
+      if (register_space) begin
+        read_data_q <= register_value;
+      end else if (inject_space) begin
+        read_data_q <= {28'd0, inject_q};
+      end else begin
+        read_data_q <= '0;
+      end
     end
   end
 
