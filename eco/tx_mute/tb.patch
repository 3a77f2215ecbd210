diff -ruN a/tb/pbg_tb.sv b/tb/pbg_tb.sv
--- a/tb/pbg_tb.sv	2026-12-22 22:27:55.697066066 +0000
+++ b/tb/pbg_tb.sv	2026-12-22 22:28:08.678746645 +0000
@@ -7,6 +7,7 @@
   localparam int MAX_BEATS = 8192;
   localparam int MAX_LINES = 16384;
   localparam int MAX_STROBES = 512;
+  localparam int MAX_UNMUTED = 64;
 
   // Resets reach the logic through synchronizers, and a clk_bb reset reaches the read side only
   // through the flush. The lanes may therefore show the stream for a few clk_tx edges after a
@@ -48,6 +49,9 @@
   localparam logic [7:0] OP_TX_STOP = 8'h14;
   localparam logic [7:0] OP_HELD = 8'h15;
   localparam logic [7:0] OP_STOP_ACCESS = 8'h16;
+  localparam logic [7:0] OP_UNMUTED = 8'h17;
+  localparam logic [7:0] OP_MUTE_SWITCH = 8'h18;
+  localparam logic [7:0] OP_CFG_HOLD = 8'h19;
 
   localparam int DOMAIN_TX = 1;
   localparam int DOMAIN_BB = 2;
@@ -116,8 +120,9 @@
   // VECTORS
   logic [127:0] commands [MAX_COMMANDS];
   logic [255:0] beats [MAX_BEATS];
-  logic [167:0] lines [MAX_LINES];
+  logic [171:0] lines [MAX_LINES];
   string test_name = "";
+  string next_test = "";
   real period_ns = 1.0;
   bit verbose = 1'b0;
 
@@ -151,6 +156,7 @@
   longint full_seen = 0;
   longint room_seen = 0;
   longint accesses = 0;
+  longint unmuted_checked = 0;
 
   // MEASURED WINDOW
   bit window_open = 1'b0;
@@ -198,6 +204,19 @@
   int clear_ack = 0;
   realtime ack_rose_at = 0.0;
 
+  // MUTE
+  longint unmuted_line [MAX_UNMUTED];
+  int unmuted_lane [MAX_UNMUTED];
+  logic [31:0] unmuted_word [MAX_UNMUTED];
+  int unmuted_head = 0;
+  int unmuted_tail = 0;
+  logic [3:0] switch_open = '0;
+  logic [3:0] switch_on = '0;          // 1 for a mute, 0 for an unmute
+  logic [3:0] switch_done = '0;
+  logic [3:0] switch_marked = '0;      // an apply edge since the last word sent as before
+  longint switch_first = 0;
+  longint switch_last = 0;
+
   // MESSAGES
   // Errors past MAX_ERRORS are counted but not shown, unless shown is set.
   task automatic fail(input string text, input bit shown = 1'b0);
@@ -216,6 +235,8 @@
     if (!$value$plusargs("period_ns=%f", period_ns))
       period_ns = 1.0;
     verbose = $test$plusargs("verbose");
+    if (!$value$plusargs("then=%s", next_test))
+      next_test = "";
     fork
       begin
         #0.6;
@@ -262,7 +283,7 @@
   end
 
   // LINE FIELDS
-  function automatic logic [167:0] line_at(input longint line);
+  function automatic logic [171:0] line_at(input longint line);
     if (line < 0)
       return '0;
     if (line >= seg_length)
@@ -271,7 +292,7 @@
   endfunction
 
   function automatic int consumed_at(input longint line);
-    logic [167:0] word;
+    logic [171:0] word;
     if (line < 0)
       return 0;
     word = line_at(line);
@@ -279,17 +300,26 @@
   endfunction
 
   function automatic int underflows_now();
-    logic [167:0] word;
+    logic [171:0] word;
     word = line_at(tx_edge - r0);
     return int'(word[167:152]) + under_adjust;
   endfunction
 
   // LANE CHECKER
-  task automatic compare_line(input longint line, input logic [127:0] got);
-    logic [167:0] word;
+  task automatic compare_line(input longint line, input logic [127:0] got_lanes);
+    logic [171:0] word;
     logic [127:0] expect_lanes;
+    logic [127:0] got;
     word = line_at(line);
     expect_lanes = word[127:0];
+    got = got_lanes;
+    for (int lane = 0; lane < 4; lane++) begin
+      if (switch_open[lane] && line >= switch_first && line <= switch_last) begin
+        check_switch(lane, line, got[32 * lane +: 32], expect_lanes[32 * lane +: 32], word[132]);
+        got[32 * lane +: 32] = expect_lanes[32 * lane +: 32];
+      end
+    end
+    check_unmuted(line, got_lanes);
     words_checked += 4;
     for (int lane = 0; lane < 4; lane++) begin
       if (expect_lanes[32 * lane +: 32] != 32'd0)
@@ -308,6 +338,87 @@
     end
   endtask
 
+  // MUTE WRITTEN DURING LOADS
+  // Up to the last edge at which the mute can take effect the lines hold the words that the chain sends
+  // unmuted. The lane must change over once, after an apply edge (bit 132 of the line), and stay.
+  task automatic check_switch(input int lane, input longint line, input logic [31:0] got, input logic [31:0] plain,
+                              input logic marked);
+    logic [31:0] word_before;
+    logic [31:0] word_after;
+    word_before = switch_on[lane] ? plain : 32'd0;
+    word_after = switch_on[lane] ? 32'd0 : plain;
+    if (switch_done[lane]) begin
+      if (got !== word_after)
+        fail($sformatf("lane %0d word %0d after r0, after its %s took effect: got %08h expected %08h", lane, line,
+                       switch_on[lane] ? "mute" : "unmute", got, word_after));
+    end else begin
+      if (marked)
+        switch_marked[lane] = 1'b1;
+      if (got === word_before && got !== word_after) begin
+        switch_marked[lane] = 1'b0;
+      end else if (got === word_after && got !== word_before) begin
+        if (!switch_marked[lane])
+          fail($sformatf("lane %0d %s took effect by word %0d after r0, not after an apply edge", lane,
+                         switch_on[lane] ? "mute" : "unmute", line));
+        else if (verbose)
+          $display("NOTE %t: lane %0d %s took effect by word %0d after r0", $realtime, lane,
+                   switch_on[lane] ? "mute" : "unmute", line);
+        switch_done[lane] = 1'b1;
+      end else if (got !== word_before) begin
+        fail($sformatf("lane %0d word %0d after r0 with a %s pending: got %08h expected %08h or %08h", lane, line,
+                       switch_on[lane] ? "mute" : "unmute", got, word_before, word_after));
+      end
+      if (line == switch_last && !switch_done[lane]) begin
+        if (!switch_marked[lane])
+          fail($sformatf("lane %0d %s never took effect", lane, switch_on[lane] ? "mute" : "unmute"));
+        switch_done[lane] = 1'b1;
+      end
+    end
+    if (line == switch_last)
+      switch_open[lane] = 1'b0;
+  endtask
+
+  task automatic open_switch(input logic [3:0] lanes, input logic [3:0] mute, input longint first,
+                             input longint last);
+    if (switch_open != '0)
+      fail("a mute written during loads while another one is open");
+    switch_open = lanes;
+    switch_on = mute;
+    switch_done = '0;
+    switch_marked = '0;
+    switch_first = first;
+    switch_last = last;
+  endtask
+
+  // FIRST WORD AFTER AN UNMUTE
+  // It must equal the word that the chain would have sent without the mute.
+  task automatic push_unmuted(input int lane, input longint line, input logic [31:0] word);
+    if (unmuted_tail - unmuted_head >= MAX_UNMUTED) begin
+      fail("unmute queue full");
+      return;
+    end
+    unmuted_line[unmuted_tail % MAX_UNMUTED] = line;
+    unmuted_lane[unmuted_tail % MAX_UNMUTED] = lane;
+    unmuted_word[unmuted_tail % MAX_UNMUTED] = word;
+    unmuted_tail++;
+  endtask
+
+  task automatic check_unmuted(input longint line, input logic [127:0] got);
+    int slot;
+    while (unmuted_head < unmuted_tail && unmuted_line[unmuted_head % MAX_UNMUTED] <= line) begin
+      slot = unmuted_head % MAX_UNMUTED;
+      if (unmuted_line[slot] < line)
+        fail($sformatf("lane %0d word %0d after r0, the first after its unmute, was not seen", unmuted_lane[slot],
+                       unmuted_line[slot]));
+      else if (got[32 * unmuted_lane[slot] +: 32] !== unmuted_word[slot])
+        fail($sformatf("lane %0d word %0d after r0, the first after its unmute: got %08h, unmuted stream %08h",
+                       unmuted_lane[slot], line, got[32 * unmuted_lane[slot] +: 32], unmuted_word[slot]));
+      else
+        unmuted_checked++;
+      unmuted_head++;
+    end
+  endtask
+
   task automatic start_seek(input int offset, input int length, input int first);
     seg_offset = offset;
     seg_length = length;
@@ -913,6 +1024,73 @@
     reset_busy = 1'b0;
   endtask
 
+  // REQUEST HELD INTO A CLK_CFG RESET
+  // cfg_req stays high through the reset and after it, raised just ahead of the reset or acknowledged
+  // before it. The block performs the access again after the reset and acknowledges it.
+  task automatic cfg_hold(input logic write, input logic [15:0] address, input logic [31:0] data,
+                          input logic [31:0] expect_value, input bit after_ack, input int width);
+    int waited;
+    logic [31:0] value;
+    bit ack_fell;
+    reset_busy = 1'b1;
+    @(posedge clk_cfg);
+    #(1.0);
+    cfg_we = write;
+    cfg_addr = address;
+    cfg_wdata = data;
+    cfg_req = 1'b1;
+    accesses++;
+    if (after_ack) begin
+      waited = 0;
+      do begin
+        @(cfg_tick);
+        waited++;
+      end while (cfg_ack_seen !== 1'b1 && waited < 300);
+      if (cfg_ack_seen !== 1'b1)
+        fail($sformatf("no cfg_ack for %s of %04h before the clk_cfg reset", write ? "write" : "read", address));
+    end else begin
+      #(12.0);
+    end
+    rst_cfg_n = 1'b0;
+    ack_fell = 1'b0;
+    repeat ((width + 9) / 10) begin
+      @(cfg_tick);
+      if (cfg_ack_seen === 1'b0)
+        ack_fell = 1'b1;
+    end
+    if (!ack_fell)
+      fail("cfg_ack stayed high through the clk_cfg reset with cfg_req held");
+    @(posedge clk_cfg);
+    #(1.0);
+    rst_cfg_n = 1'b1;
+    release_at = $realtime;
+    waited = 0;
+    do begin
+      @(cfg_tick);
+      waited++;
+    end while (cfg_ack_seen !== 1'b1 && waited < 300);
+    value = cfg_rdata_seen;
+    if (cfg_ack_seen !== 1'b1)
+      fail($sformatf("no cfg_ack for %s of %04h held through the clk_cfg reset", write ? "write" : "read", address));
+    else if (!write && value !== expect_value)
+      fail($sformatf("read %04h held through the clk_cfg reset: got %08h expected %08h", address, value,
+                     expect_value));
+    cfg_req = 1'b0;
+    cfg_we = ~write;
+    cfg_addr = ~address;
+    cfg_wdata = ~data;
+    waited = 0;
+    do begin
+      @(cfg_tick);
+      waited++;
+      if (cfg_ack_seen === 1'b1 && cfg_rdata_seen !== value)
+        fail($sformatf("cfg_rdata moved from %08h to %08h during the acknowledge", value, cfg_rdata_seen));
+    end while (cfg_ack_seen !== 1'b0 && waited < 300);
+    if (cfg_ack_seen !== 1'b0)
+      fail("cfg_ack stuck high after a request held through the clk_cfg reset");
+    reset_busy = 1'b0;
+  endtask
+
   // COMMANDS
   task automatic wait_lock();
     int count;
@@ -949,11 +1127,19 @@
       mode = M_OFF;
     if (strobe_head != strobe_tail)
       fail("strobes left over at the end");
+    if (unmuted_head != unmuted_tail)
+      fail("first words after an unmute left unchecked at the end");
+    if (switch_open != '0)
+      fail("a mute written during loads left open at the end");
     if (window_open)
       fail("the measured window was never closed", 1'b1);
     $display("%s: %0d clk_tx edges, %0d lane words checked (%0d nonzero), %0d register accesses,",
              test_name, tx_edge, words_checked, words_nonzero, accesses);
     $display("%s: in_ready checked low %0d and high %0d times", test_name, full_seen, room_seen);
+    if (unmuted_checked > 0)
+      $display("%s: %0d first words after an unmute checked", test_name, unmuted_checked);
+    if (next_test != "")
+      return;
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -1090,6 +1276,9 @@
         OP_TX_STOP: stop_tx(a0[15:0], a1, 10 * int'(a0[23:16]), a2, a3);
         OP_HELD: held_request(a3[17], a0[15:0], a1, a3[16], a3[15:0], a2, int'($signed(a0[23:16])));
         OP_STOP_ACCESS: stop_access(a0[15:0], a1, int'(a0[23:16]), int'(a2), a3);
+        OP_UNMUTED: push_unmuted(int'(a0[1:0]), longint'(a1), a2);
+        OP_MUTE_SWITCH: open_switch(a0[3:0], a0[7:4], longint'(a1), longint'(a2));
+        OP_CFG_HOLD: cfg_hold(a0[16], a0[15:0], a1, a2, a0[17], int'(a3));
         default: begin
           fail($sformatf("unknown command %02h", op));
           finish_run();
@@ -1102,9 +1291,9 @@
   endtask
 
   // RUN
-  initial begin
+  // A run may go on with a second test (+then=NAME), after all three resets as at power-on.
+  task automatic load_cases();
     string base;
-    #0.01;
     if (!$value$plusargs("cases=%s", base))
       base = "tests/cases";
     base = {base, "/", test_name};
@@ -1115,6 +1304,35 @@
       $display("BENCH FAIL: no commands for test %s", test_name);
       $finish;
     end
+  endtask
+
+  task automatic restart_bench();
+    rst_tx_n = 1'b0;
+    rst_bb_n = 1'b0;
+    rst_cfg_n = 1'b0;
+    stop_feed();
+    mode = M_OFF;
+    idle = 1'b1;
+    locked = 1'b0;
+    relocking = 1'b0;
+    seg_pending = 1'b0;
+    cons_base = 0;
+    under_adjust = 0;
+    start_level_check = 0;
+    strobe_head = strobe_tail;
+    words_checked = 0;
+    words_nonzero = 0;
+    full_seen = 0;
+    room_seen = 0;
+    accesses = 0;
+    unmuted_checked = 0;
+    $display("NOTE %t: %s ends with %0d errors, all resets asserted for %s", $realtime, test_name, errors, next_test);
+    test_name = next_test;
+    next_test = "";
+    load_cases();
+  endtask
+
+  task automatic release_resets();
     #60.0;
     @(tx_tick);
     #(0.2 * period_ns);
@@ -1130,7 +1348,19 @@
     rst_cfg_n = 1'b1;
     release_at = $realtime;
     #30.0;
+  endtask
+
+  initial begin
+    #0.01;
+    load_cases();
+    release_resets();
     run_commands();
+    while (next_test != "") begin
+      restart_bench();
+      release_resets();
+      mode = M_ZERO;
+      run_commands();
+    end
   end
 
 endmodule
