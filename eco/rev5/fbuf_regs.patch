--- a/rtl/fbuf_regs.sv
+++ b/rtl/fbuf_regs.sv
@@ -45,6 +45,7 @@
 );
 
   localparam int unsigned MAPPED_LANES = (LANES < 8) ? LANES : 8;
+  localparam logic [3:0]  STEPPING     = 4'd1;
 
   // Write channel
   logic                    write_address_held;
@@ -132,10 +133,11 @@
   // Configuration registers
   // ---------------------------------------------------------------------------
 
+  // Every built lane starts enabled, so traffic can begin without a write.
   for (genvar l = 0; l < LANES; l++) begin : gen_enable
     always_ff @(posedge axil_clk) begin
       if (axil_reset) begin
-        lane_enable[l] <= 1'b0;
+        lane_enable[l] <= 1'b1;
       end else if (write_commit && write_word == 6'h00 && write_strobe[l/8]) begin
         lane_enable[l] <= write_data[l];
       end
@@ -198,7 +200,7 @@
     read_value = 32'd0;
     case (read_word)
       6'h00:   read_value[LANES-1:0] = lane_enable;
-      6'h01:   read_value[3:0]       = 4'(LANES);
+      6'h01:   read_value[7:0]       = {STEPPING, 4'(LANES)};
       6'h02:   read_value[8:0]       = tags_in_use;
       6'h03:   read_value            = zero_count;
       6'h04:   read_value            = dropped_count;
