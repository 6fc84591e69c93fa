--- a/tb/fbuf_ref.sv
+++ b/tb/fbuf_ref.sv
@@ -29,6 +29,10 @@
   localparam logic [7:0] REG_ERROR_BASE    = 8'h40;
   localparam logic [7:0] REG_MISS_BASE     = 8'h60;
 
+  // Revision 5 reset values and stepping
+  localparam logic [LANES-1:0] LANE_ENABLE_RESET = '1;
+  localparam int               STEPPING          = 1;
+
   // Address classes of the register map and the AXI responses
   localparam int REG_UNMAPPED = 0;
   localparam int REG_RO       = 1;
@@ -290,12 +294,14 @@
       core_reset_cycle = cycle;
     endfunction
 
+    // Every lane comes back enabled. A lane that software had disabled may
+    // take lists from the cycle its reset input falls, because the reset
+    // value is loaded a few cycles later, before the input rises.
     function void registers_reset();
-      lane_enable = '0;
+      lane_enable = LANE_ENABLE_RESET;
       for (int l = 0; l < LANES; l++) begin
         threshold[l] = 1;
-        if (enable_from[l] >= 0) enable_until[l] = cycle + COUNT_LAG;
-        enable_from[l] = -1;
+        if (enable_from[l] < 0) enable_from[l] = cycle;
       end
     endfunction
 
@@ -629,8 +635,8 @@
           high = lane_enable;
         end
         REG_BLOCK_INFO: begin
-          low = LANES;
-          high = LANES;
+          low = STEPPING * 16 + LANES;
+          high = low;
         end
         REG_TAGS_IN_USE: begin
           if (settled_tags(address_cycle)) begin
