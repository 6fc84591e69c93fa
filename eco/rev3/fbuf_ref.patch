--- a/tb/fbuf_ref.sv
+++ b/tb/fbuf_ref.sv
@@ -29,6 +29,45 @@
   localparam logic [7:0] REG_ERROR_BASE    = 8'h40;
   localparam logic [7:0] REG_MISS_BASE     = 8'h60;
 
+  // Address classes of the register map and the AXI responses
+  localparam int REG_UNMAPPED = 0;
+  localparam int REG_RO       = 1;
+  localparam int REG_RW       = 2;
+
+  localparam logic [1:0] RESP_OKAY   = 2'b00;
+  localparam logic [1:0] RESP_SLVERR = 2'b10;
+
+  // Class of a byte address; bits 1:0 are ignored. The per-lane blocks are 32
+  // bytes apart, and a lane at or above LANES is unmapped.
+  function automatic int register_class(logic [7:0] address);
+    int word;
+    int lane;
+    word = int'(address[7:2]);
+    if (word == 0) return REG_RW;
+    if (word >= 1 && word <= 4) return REG_RO;
+    lane = word % 8;
+    if (word >= 8 && word < 32 && lane < LANES) return (word < 16) ? REG_RW : REG_RO;
+    return REG_UNMAPPED;
+  endfunction
+
+  function automatic string register_class_name(int class_code);
+    case (class_code)
+      REG_RW:  return "RW";
+      REG_RO:  return "RO";
+      default: return "unmapped";
+    endcase
+  endfunction
+
+  // A write is OKAY only to an RW register, and a read only of a mapped one,
+  // whatever the strobes
+  function automatic logic [1:0] write_response(logic [7:0] address);
+    return (register_class(address) == REG_RW) ? RESP_OKAY : RESP_SLVERR;
+  endfunction
+
+  function automatic logic [1:0] read_response(logic [7:0] address);
+    return (register_class(address) == REG_UNMAPPED) ? RESP_SLVERR : RESP_OKAY;
+  endfunction
+
   // Counters are sampled somewhere between the read address handshake and
   // the read data, and count an event a few cycles after the port saw it.
   localparam int COUNT_LAG = 12;
@@ -545,6 +584,8 @@
     function void write_register(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, longint made_cycle);
       logic [31:0] old;
       logic [31:0] merged;
+      address = address & 8'hFC;
+      if (register_class(address) != REG_RW) return;
       if (address == REG_LANE_ENABLE) begin
         old = 32'(lane_enable);
         for (int b = 0; b < 4; b++) merged[8*b +: 8] = strobe[b] ? data[8*b +: 8] : old[8*b +: 8];
@@ -581,6 +622,7 @@
       sure = address_cycle - COUNT_LAG;
       low = 0;
       high = 0;
+      if (register_class(address) == REG_UNMAPPED) return;
       case (address)
         REG_LANE_ENABLE: begin
           low = lane_enable;
