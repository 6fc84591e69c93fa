--- a/rtl/fbuf_bank_ram.sv
+++ b/rtl/fbuf_bank_ram.sv
@@ -5,6 +5,7 @@
 
 module fbuf_bank_ram (
   input  logic         clk,
+  input  logic         test_mode,
   input  logic         enable,
   input  logic         write,
   input  logic [7:0]   address,
@@ -12,8 +13,20 @@
   output logic [127:0] read_data
 );
 
+  logic bank_clk;
+
+  // The bank is clocked only in the cycles that enable it. The gate takes the
+  // same enable as the bank, so the bank sees no edge in a cycle in which it
+  // would hold, and the gate passes every edge while test_mode is set.
+  fbuf_clock_gate u_clock_gate (
+    .clk       (clk),
+    .enable    (enable),
+    .test_mode (test_mode),
+    .gated_clk (bank_clk)
+  );
+
   fakeram_256x128 u_macro (
-    .clk     (clk),
+    .clk     (bank_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (address),
--- a/rtl/fbuf_clock_gate.sv
+++ b/rtl/fbuf_clock_gate.sv
@@ -1,6 +1,7 @@
 // -----------------------------------------------------------------------------
 // fbuf_clock_gate.sv
-// Lane clock gate around the kit's integrated cell
+// Clock gate around the kit's integrated cell, for a lane, a macro port or
+// a list entry
 // -----------------------------------------------------------------------------
 
 module fbuf_clock_gate (
--- a/rtl/fbuf_intake.sv
+++ b/rtl/fbuf_intake.sv
@@ -8,6 +8,7 @@
 (
   input  logic                   clk,
   input  logic                   reset,
+  input  logic                   test_mode,
 
   input  logic                   fr_valid,
   output logic                   fr_ready,
@@ -86,6 +87,7 @@
   for (genvar k = 0; k < 2; k++) begin : gen_ram
     fbuf_queue_ram u_ram (
       .clk           (clk),
+      .test_mode     (test_mode),
       .write         (port_valid),
       .write_address (write_pointer),
       .write_data    (port_descriptor[HALF_BITS*k +: HALF_BITS]),
--- a/rtl/fbuf_lane.sv
+++ b/rtl/fbuf_lane.sv
@@ -9,6 +9,7 @@
   input  logic                    clk,
   input  logic                    reset,
   input  logic                    test_mode,
+  input  logic                    scan_en,
   input  logic                    lane_enable,
 
   // Read port
@@ -279,6 +280,7 @@
 
     fbuf_bank_ram u_bank (
       .clk        (gated_clk),
+      .test_mode  (test_mode),
       .enable     (bank_enable[b]),
       .write      (fill_valid),
       .address    (bank_address),
@@ -352,10 +354,28 @@
     end
   end
 
-  always_ff @(posedge gated_clk) begin
-    if (list_push) begin
-      list_memory[list_write_pointer] <= push_entry;
+  // Each entry is clocked only in the cycle that writes it, through a gate of
+  // its own below the lane's gate, so the entry needs no hold path and no
+  // entry's flip-flops toggle their clock while it holds. The entry has no
+  // enable of its own, so its gate must keep gating in test mode, where the
+  // block still works: its test enable is scan_en, which passes every edge in
+  // scan shift and is low in capture and in functional use.
+  for (genvar e = 0; e < 32; e++) begin : gen_entry
+    logic                 entry_clk;
+    logic [LIST_BITS-1:0] entry;
+
+    fbuf_clock_gate u_entry_gate (
+      .clk       (gated_clk),
+      .enable    (list_push & (list_write_pointer == 5'(e))),
+      .test_mode (scan_en),
+      .gated_clk (entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      entry <= push_entry;
     end
+
+    assign list_memory[e] = entry;
   end
 
   always_ff @(posedge gated_clk) begin
--- a/rtl/fbuf_queue_ram.sv
+++ b/rtl/fbuf_queue_ram.sv
@@ -5,6 +5,7 @@
 
 module fbuf_queue_ram (
   input  logic        clk,
+  input  logic        test_mode,
   input  logic        write,
   input  logic [4:0]  write_address,
   input  logic [45:0] write_data,
@@ -13,13 +14,33 @@
   output logic [45:0] read_data
 );
 
+  logic write_clk;
+  logic read_clk;
+
+  // Each port is clocked only in the cycles that enable it. Each gate takes
+  // the same enable as its port, so the port sees no edge in a cycle in which
+  // it would hold, and both gates pass every edge while test_mode is set.
+  fbuf_clock_gate u_write_gate (
+    .clk       (clk),
+    .enable    (write),
+    .test_mode (test_mode),
+    .gated_clk (write_clk)
+  );
+
+  fbuf_clock_gate u_read_gate (
+    .clk       (clk),
+    .enable    (read),
+    .test_mode (test_mode),
+    .gated_clk (read_clk)
+  );
+
   fakeregfile_32x46 u_macro (
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
     .wmask_in  ({46{1'b1}}),
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read),
     .raddr_in  (read_address),
     .rdata_out (read_data)
--- a/rtl/fbuf_tag_ram.sv
+++ b/rtl/fbuf_tag_ram.sv
@@ -5,6 +5,7 @@
 
 module fbuf_tag_ram (
   input  logic        clk,
+  input  logic        test_mode,
   input  logic        write,
   input  logic [6:0]  write_address,
   input  logic [63:0] write_data,
@@ -13,13 +14,33 @@
   output logic [63:0] read_data
 );
 
+  logic write_clk;
+  logic read_clk;
+
+  // Each port is clocked only in the cycles that enable it. Each gate takes
+  // the same enable as its port, so the port sees no edge in a cycle in which
+  // it would hold, and both gates pass every edge while test_mode is set.
+  fbuf_clock_gate u_write_gate (
+    .clk       (clk),
+    .enable    (write),
+    .test_mode (test_mode),
+    .gated_clk (write_clk)
+  );
+
+  fbuf_clock_gate u_read_gate (
+    .clk       (clk),
+    .enable    (read),
+    .test_mode (test_mode),
+    .gated_clk (read_clk)
+  );
+
   fakeregfile_128x64 u_macro (
-    .wclk      (clk),
+    .wclk      (write_clk),
     .wen_in    (write),
     .waddr_in  (write_address),
     .wdata_in  (write_data),
     .wmask_in  ({64{1'b1}}),
-    .rclk      (clk),
+    .rclk      (read_clk),
     .ren_in    (read),
     .raddr_in  (read_address),
     .rdata_out (read_data)
--- a/rtl/fbuf_tags.sv
+++ b/rtl/fbuf_tags.sv
@@ -8,6 +8,7 @@
 (
   input  logic                clk,
   input  logic                reset,
+  input  logic                test_mode,
 
   // Offer to the splitter
   output logic                offer_valid,
@@ -164,6 +165,7 @@
   for (genvar k = 0; k < 2; k++) begin : gen_ram
     fbuf_tag_ram u_ram (
       .clk           (clk),
+      .test_mode     (test_mode),
       .write         (write & (write_tag[TAG_BITS-1] == 1'(k))),
       .write_address (write_tag[TAG_BITS-2:0]),
       .write_data    ({{(64 - TAG_ENTRY_BITS){1'b0}}, write_entry}),
--- a/rtl/tempest_fbuf.sv
+++ b/rtl/tempest_fbuf.sv
@@ -156,6 +156,7 @@
   fbuf_intake u_intake (
     .clk         (clk),
     .reset       (core_reset[RESET_INTAKE]),
+    .test_mode   (test_mode),
     .fr_valid    (fr_valid),
     .fr_ready    (fr_ready),
     .fr_vertex   (fr_vertex),
@@ -206,6 +207,7 @@
   fbuf_tags u_tags (
     .clk          (clk),
     .reset        (core_reset[RESET_TAGS]),
+    .test_mode    (test_mode),
     .offer_valid  (tag_valid),
     .offer_tag    (tag_offer),
     .offer_take   (tag_take),
@@ -255,6 +257,7 @@
       .clk             (clk),
       .reset           (core_reset[RESET_LANE + l]),
       .test_mode       (test_mode),
+      .scan_en         (scan_en),
       .lane_enable     (lane_enable[l]),
       .rd_valid        (lane_rd_valid[l]),
       .rd_ready        (lane_rd_ready[l]),
