--- a/rtl/fbuf_regs.sv
+++ b/rtl/fbuf_regs.sv
@@ -56,6 +56,7 @@
   logic                    write_address_held_next;
   logic                    write_data_held_next;
   logic                    bvalid_next;
+  logic                    write_mapped;
   logic [31:0]             threshold_merged [MAPPED_LANES];
 
   // Read channel
@@ -63,6 +64,7 @@
   logic [5:0]              read_word;
   logic                    rvalid_next;
   logic [31:0]             read_value;
+  logic                    read_mapped;
 
   // Registers and counters
   logic [POINTER_BITS-1:0] threshold [LANES];
@@ -112,7 +114,19 @@
     end
   end
 
-  assign s_axil_bresp = 2'b00;
+  // Writes to read-only and unmapped words are ignored and answered with
+  // SLVERR. AW is refused while BVALID is high, so the word stays put until B
+  // is taken.
+  always_comb begin
+    write_mapped = (write_word == 6'h00);
+    for (int l = 0; l < MAPPED_LANES; l++) begin
+      if (write_word == 6'(8 + l)) begin
+        write_mapped = 1'b1;
+      end
+    end
+  end
+
+  assign s_axil_bresp = {s_axil_bvalid & ~write_mapped, 1'b0};
 
   // ---------------------------------------------------------------------------
   // Configuration registers
@@ -203,7 +217,18 @@
     end
   end
 
-  assign s_axil_rresp = 2'b00;
+  // Reads of unmapped words return 0 with SLVERR. AR is refused while RVALID
+  // is high, so the word stays put until R is taken.
+  always_comb begin
+    read_mapped = (read_word <= 6'h04);
+    for (int l = 0; l < MAPPED_LANES; l++) begin
+      if (read_word == 6'(8 + l) || read_word == 6'(16 + l) || read_word == 6'(24 + l)) begin
+        read_mapped = 1'b1;
+      end
+    end
+  end
+
+  assign s_axil_rresp = {s_axil_rvalid & ~read_mapped, 1'b0};
 
   // ---------------------------------------------------------------------------
   // Status counters
