--- a/tb/lane_hold_tb.sv
+++ b/tb/lane_hold_tb.sv
@@ -16,6 +16,7 @@
   localparam int          LANE_CYCLES       = 4000;
   localparam int          MESSAGE_LIMIT     = 12;
   localparam logic [63:0] NULL_EDGE         = 64'hFFFF_FFFE_0000_0000;
+  localparam logic [31:0] BLOCK_INFO        = {24'd0, 4'd1, 4'(LANES)};
 
   localparam logic [7:0]  REG_LANE_ENABLE   = 8'h00;
   localparam logic [7:0]  REG_BLOCK_INFO    = 8'h04;
@@ -532,6 +533,7 @@
     logic [30:0]     vertex;
     int              first_shrink;
     int              last_shrink;
+    bit              reset_enable;
   } list_t;
 
   int window_misses = 0;
@@ -576,6 +578,17 @@
     // lane disabled, then the fills released
     write_register(REG_LANE_ENABLE, 32'h0);
     next(40);
+
+    // A reset of the register block alone enables every lane again while
+    // the fills are still held.
+    if (list.reset_enable) begin
+      axil_rst_n = 1'b0;
+      next(12);
+      axil_rst_n = 1'b1;
+      check_register(REG_LANE_ENABLE, 32'hFF, "LANE_ENABLE after axil_rst_n");
+      if (requested_lines.size() != list.lines || memory_pending.size() != list.lines)
+        fail($sformatf("%0d of %0d fills held at the end of axil_rst_n", memory_pending.size(), list.lines));
+    end
     memory_hold = 1'b0;
     waited = 0;
     while (memory_pending.size() > 0) begin
@@ -594,12 +607,12 @@
       waited++;
     end
     if (visible_lines(lane) != list.lines)
-      fail($sformatf("disabled lane %0d shows %0d of %0d lines after every fill", lane, visible_lines(lane),
-                     list.lines));
+      fail($sformatf("%s lane %0d shows %0d of %0d lines after every fill",
+                     list.reset_enable ? "reset-enabled" : "disabled", lane, visible_lines(lane), list.lines));
     check_register(REG_TAGS_IN_USE, 32'h0, "TAGS_IN_USE after every fill");
 
     // lane enabled again, whole window read
-    write_register(REG_LANE_ENABLE, 32'(1) << lane);
+    if (!list.reset_enable) write_register(REG_LANE_ENABLE, 32'(1) << lane);
     next(10);
     if (visible_lines(lane) != list.lines)
       fail($sformatf("lane %0d shows %0d of %0d lines after enable", lane, visible_lines(lane), list.lines));
@@ -654,7 +667,7 @@
   // Run
   // ---------------------------------------------------------------------------
 
-  list_t lists[5];
+  list_t lists[6];
 
   initial begin
     #(0.1);
@@ -667,13 +680,15 @@
 
     // A list of 16 lines leaves exactly 16 lines allocated from its last
     // request to its shrink. The 32-line list ends at the top of the edge
-    // offset range, and the last list starts 80 slots into the ring. A last
-    // shrink of 256 lines is clamped to the window.
-    lists[0] = '{16, 0, 7, 64'h0000_0000_0123_4560, 31'h2468_1357, 0, 16};
-    lists[1] = '{15, 3, 5, 64'h0000_0000_0ABC_0000, 31'h0000_0001, 0, 15};
-    lists[2] = '{17, 7, 0, 64'h0000_0000_0042_1000, 31'h5555_2AAA, 4, 13};
-    lists[3] = '{32, 1, 6, 64'h0000_001F_FFFF_FFE0, 31'h7FFF_FFFE, 5, 256};
-    lists[4] = '{16, 5, 2, 64'h0000_0000_0000_0010, 31'h1234_5678, 9, 256};
+    // offset range, and the fifth list starts 80 slots into the ring. A last
+    // shrink of 256 lines is clamped to the window. The last list is enabled
+    // again by axil_rst_n rather than by a write.
+    lists[0] = '{16, 0, 7, 64'h0000_0000_0123_4560, 31'h2468_1357, 0, 16, 0};
+    lists[1] = '{15, 3, 5, 64'h0000_0000_0ABC_0000, 31'h0000_0001, 0, 15, 0};
+    lists[2] = '{17, 7, 0, 64'h0000_0000_0042_1000, 31'h5555_2AAA, 4, 13, 0};
+    lists[3] = '{32, 1, 6, 64'h0000_001F_FFFF_FFE0, 31'h7FFF_FFFE, 5, 256, 0};
+    lists[4] = '{16, 5, 2, 64'h0000_0000_0000_0010, 31'h1234_5678, 9, 256, 0};
+    lists[5] = '{24, 2, 4, 64'h0000_0000_0777_7700, 31'h0357_9BDF, 3, 256, 1};
 
     // resets held for 16 clk cycles
     wait (cycle == 16);
@@ -682,7 +697,8 @@
     axil_rst_n = 1'b1;
     next(12);
     if (fr_ready !== 1'b1) fail("fr_ready low after reset");
-    check_register(REG_BLOCK_INFO, 32'(LANES), "BLOCK_INFO");
+    check_register(REG_LANE_ENABLE, 32'hFF, "LANE_ENABLE after reset");
+    check_register(REG_BLOCK_INFO, BLOCK_INFO, "BLOCK_INFO");
     check_register(REG_TAGS_IN_USE, 32'h0, "TAGS_IN_USE after reset");
     monitor_on = 1'b1;
 
