diff -ruN a/tb/pbg_probe.sv b/tb/pbg_probe.sv
--- a/tb/pbg_probe.sv	2026-12-22 22:27:55.718232716 +0000
+++ b/tb/pbg_probe.sv	2026-12-22 22:28:22.498857747 +0000
@@ -95,8 +95,9 @@
 
   // MODEL FRAME
   // Line n of the tracked stream is clk_tx edge r0 + n. The model reads a beat at an even line whose
-  // count of consumed beats rises.
-  function automatic logic [167:0] model_line(input longint line);
+  // count of consumed beats rises. The applied enables are read from bits 171:168. Bits 131:128 hold the
+  // chains that send, and a muted chain keeps its clock and reads its FIFO with its bit there low.
+  function automatic logic [171:0] model_line(input longint line);
     return pbg_tb.lines[pbg_tb.seg_offset + int'(line)];
   endfunction
 
@@ -119,7 +120,7 @@
 
   task automatic judge_reads(input longint upto);
     longint line;
-    logic [167:0] word;
+    logic [171:0] word;
     bit expected;
     if (upto - check_from >= RING) begin
       report($sformatf("reads from edge %0d are no longer kept", check_from));
@@ -131,7 +132,7 @@
         break;
       word = line >= 0 ? model_line(line) : '0;
       for (int chain = 0; chain < 4; chain++) begin
-        expected = line >= 0 && word[128 + chain] && model_reads(line);
+        expected = line >= 0 && word[168 + chain] && model_reads(line);
         if (read_ring[chain][edge_number % RING] && first_read[chain] == -1)
           first_read[chain] = edge_number;
         reads_checked[chain] += expected;
@@ -184,7 +185,7 @@
   int idle_run = 0;
 
   task automatic judge_gates(input longint edge_number);
-    logic [167:0] word;
+    logic [171:0] word;
     longint line;
     bit idle;
     for (int chain = 0; chain < 4; chain++) begin
@@ -199,9 +200,9 @@
       line = edge_number - pbg_tb.r0;
       if (line >= 0 && line < pbg_tb.seg_length) begin
         word = model_line(line);
-        if (enable_before !== word[131:128])
+        if (enable_before !== word[171:168])
           report($sformatf("applied enables %b before edge %0d, the model has %b", enable_before, edge_number,
-                           word[131:128]));
+                           word[171:168]));
         if (running !== 1'b1)
           report($sformatf("no stream running at edge %0d, line %0d of the tracked stream", edge_number, line));
       end
