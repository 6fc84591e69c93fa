--- a/tb/fbuf_regs_tb.sv
+++ b/tb/fbuf_regs_tb.sv
@@ -1,6 +1,6 @@
 // -----------------------------------------------------------------------------
 // fbuf_regs_tb.sv
-// Register slave of revision 3 at any lane count
+// Register slave of revision 5 at any lane count
 // -----------------------------------------------------------------------------
 
 // The block's bench runs the built size of eight lanes, where every per-lane
@@ -11,7 +11,9 @@
 // without registers and at its reset threshold of 1. Every word of the map is
 // written and read in each order of AW and W, with the response held while
 // the handshake waits on ready; the expected outcome comes from the register
-// table and the response table of the interface document.
+// table and the response table of the interface document. LANE_ENABLE resets
+// to a 1 for each of the LANES lanes and 0 above them, which is checked at
+// the port and the output after each of two resets.
 
 `timescale 1ns/1ps
 
@@ -24,6 +26,8 @@
   localparam logic [1:0] OKAY   = 2'b00;
   localparam logic [1:0] SLVERR = 2'b10;
 
+  localparam logic [3:0] STEPPING = 4'd1;
+
   typedef enum int { RW, RO, UNMAPPED } access_class_t;
 
   // ---------------------------------------------------------------------------
@@ -68,7 +72,7 @@
   // Expected state, from the interface document
   // ---------------------------------------------------------------------------
 
-  logic [LANES-1:0] enable_model = '0;
+  logic [LANES-1:0] enable_model = '1;
   int unsigned      threshold_model [LANES];
   int unsigned      zero_model = 0;
   int unsigned      dropped_model = 0;
@@ -79,6 +83,7 @@
   int               reads [3];
   int               waited_b = 0;
   int               waited_r = 0;
+  logic [31:0]      read_last;
 
   function automatic access_class_t word_class(int word, bit write);
     if (word == 0) return RW;
@@ -103,7 +108,7 @@
     if (word_class(word, 0) == UNMAPPED) return value;
     case (word)
       0: value[LANES-1:0] = enable_model;
-      1: value[3:0]       = 4'(LANES);
+      1: value[7:0]       = {STEPPING, 4'(LANES)};
       2: value[8:0]       = tags_in_use;
       3: value            = zero_model;
       4: value            = dropped_model;
@@ -153,6 +158,20 @@
     end
   endtask
 
+  // The reset value counted bit by bit, apart from the model
+  task automatic check_enable_reset(string when);
+    logic [31:0] expected;
+    expected = '0;
+    for (int l = 0; l < LANES; l++) expected[l] = 1'b1;
+    if (lane_enable !== expected[LANES-1:0]) begin
+      fail($sformatf("%s: lane_enable %b, expected all %0d bits 1", when, lane_enable, LANES));
+    end
+    axil_read(0, 0);
+    if (read_last !== expected) begin
+      fail($sformatf("%s: LANE_ENABLE reads %h, expected %h with LANES %0d", when, read_last, expected, LANES));
+    end
+  endtask
+
   // ---------------------------------------------------------------------------
   // Responses held while valid waits on ready
   // ---------------------------------------------------------------------------
@@ -269,6 +288,7 @@
     @(posedge axil_clk);
     #0.1 s_axil_rready = 1'b0;
     reads[word_class(word, 0)]++;
+    read_last = data;
     if (response !== read_response(word)) begin
       fail($sformatf("read of word 0x%02h: RRESP %b, expected %b", word * 4, response, read_response(word)));
     end
@@ -320,6 +340,7 @@
     core_reset = 1'b0;
     repeat (2) @(negedge axil_clk);
     check_outputs("after reset");
+    check_enable_reset("after reset");
 
     pulse_events();
 
@@ -348,6 +369,22 @@
     for (int word = 0; word < 64; word++) begin
       axil_read(word, 0);
     end
+    check_outputs("before the second reset");
+
+    // Second reset of the register block alone, from every enable cleared,
+    // then LANE_ENABLE read and written as soon as it ends
+    axil_write(0, 32'h0000_0000, 4'hF, 0, 0);
+    @(negedge axil_clk);
+    axil_reset = 1'b1;
+    repeat (3) @(negedge axil_clk);
+    enable_model = '1;
+    for (int l = 0; l < LANES; l++) threshold_model[l] = 1;
+    check_outputs("in the second reset");
+    axil_reset = 1'b0;
+    check_enable_reset("after the second reset");
+    axil_write(0, 32'h0000_00A5, 4'h1, 2, 0);
+    check_outputs("after the write that follows the second reset");
+    axil_read(0, 0);
     check_outputs("at the end");
 
     $display("writes: %0d RW, %0d RO, %0d unmapped; reads: %0d RW, %0d RO, %0d unmapped",
