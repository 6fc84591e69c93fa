--- a/tb/fbuf_tb.sv
+++ b/tb/fbuf_tb.sv
@@ -348,8 +348,10 @@
     bit          abandoned;
     logic [31:0] data;
     logic [1:0]  response;
+    longint      offer_cycle;
     longint      address_cycle;
     longint      data_cycle;
+    logic [31:0] old_data;
   } axil_result_t;
 
   axil_request_t axil_write_queue[$];
@@ -371,6 +373,18 @@
   bit            axil_bvalid_seen = 0;
   bit            axil_rvalid_seen = 0;
   logic [31:0]   axil_rdata_seen;
+  logic [1:0]    axil_bresp_seen;
+  logic [1:0]    axil_rresp_seen;
+
+  // While set, a register access waits to be offered until both reset inputs
+  // are high, so that it is offered in the first cycle after a reset ends
+  bit            axil_hold_in_reset = 0;
+
+  // Responses given and cycles waited on ready, by address class
+  int            axil_b_given[3];
+  int            axil_r_given[3];
+  int            axil_b_waited[3];
+  int            axil_r_waited[3];
 
   // ---------------------------------------------------------------------------
   // Failure report
@@ -861,6 +875,21 @@
     axil_rvalid_seen = 0;
   endfunction
 
+  // After its transfer a channel shows other values, with an address of the
+  // other response class, so that what is taken later than the transfer, or
+  // a response decoded from the port, differs.
+  function automatic logic [7:0] other_write_class(logic [7:0] address);
+    return (write_response(address) == RESP_OKAY) ? 8'hFC : REG_CREDIT_BASE;
+  endfunction
+
+  function automatic logic [7:0] other_read_class(logic [7:0] address);
+    return (read_response(address) == RESP_OKAY) ? 8'hFC : REG_BLOCK_INFO;
+  endfunction
+
+  function automatic bit axil_held_by_reset();
+    return axil_hold_in_reset && (!rst_n || !axil_rst_n || core_reset_left > 0 || axil_reset_left > 0);
+  endfunction
+
   function automatic void axil_step();
     bit live;
     live = axil_live();
@@ -881,27 +910,46 @@
       $display("register port first ready on the axil_clk rising edge %0d after axil_rst_n rose", axil_steps_since_rise);
     end
 
+    // The responses are 0 while their valid is low
+    if (s_axil_bvalid === 1'b0 && s_axil_bresp !== 2'b00)
+      fail($sformatf("s_axil_bresp %b while s_axil_bvalid is low", s_axil_bresp));
+    if (s_axil_rvalid === 1'b0 && s_axil_rresp !== 2'b00)
+      fail($sformatf("s_axil_rresp %b while s_axil_rvalid is low", s_axil_rresp));
+
     // write response
     s_axil_bready = rng.chance(axil_bready_percent);
     if (s_axil_bvalid === 1'b1 && live) begin
       if (!write_busy || !(write_address_done && write_data_done)) fail("s_axil_bvalid with no write made");
-      if (axil_bvalid_seen && s_axil_bresp !== 2'b00) fail("s_axil_bresp changed while waiting");
+      if (axil_bvalid_seen && s_axil_bresp !== axil_bresp_seen)
+        fail($sformatf("s_axil_bresp changed while waiting: %b, first seen %b, write to %h", s_axil_bresp,
+                       axil_bresp_seen, write_now.address));
       if (s_axil_bready) begin
+        longint low;
+        longint high;
         axil_results[write_now.number].done = 1;
         axil_results[write_now.number].response = s_axil_bresp;
         axil_results[write_now.number].data_cycle = cycle;
-        if (s_axil_bresp !== 2'b00) fail($sformatf("BRESP %b for a write to %h", s_axil_bresp, write_now.address));
+        if (s_axil_bresp !== write_response(write_now.address))
+          fail($sformatf("BRESP %b for a write to %h (%s, strobe %h), expected %b", s_axil_bresp,
+                         write_now.address, register_class_name(register_class(write_now.address)),
+                         write_now.strobe, write_response(write_now.address)));
+        axil_b_given[register_class(write_now.address)]++;
+        model.expected_register(write_now.address & 8'hFC, cycle, cycle, low, high);
+        axil_results[write_now.number].old_data = 32'(low);
         model.write_register(write_now.address, write_now.data, write_now.strobe, write_address_cycle);
         write_busy = 0;
         axil_bvalid_seen = 0;
       end else begin
+        if (!axil_bvalid_seen) axil_bresp_seen = s_axil_bresp;
         axil_bvalid_seen = 1;
+        if (write_busy) axil_b_waited[register_class(write_now.address)]++;
       end
     end
 
     // write address and data
-    if (!write_busy && axil_write_queue.size() > 0) begin
+    if (!write_busy && axil_write_queue.size() > 0 && !axil_held_by_reset()) begin
       write_now = axil_write_queue.pop_front();
+      axil_results[write_now.number].offer_cycle = cycle;
       write_busy = 1;
       write_address_done = 0;
       write_data_done = 0;
@@ -926,12 +974,15 @@
           s_axil_wvalid = !write_data_done;
         end
       endcase
-      s_axil_awaddr = write_now.address;
-      s_axil_wdata = write_now.data;
-      s_axil_wstrb = write_now.strobe;
+      s_axil_awaddr = write_address_done ? other_write_class(write_now.address) : write_now.address;
+      s_axil_wdata = write_data_done ? ~write_now.data : write_now.data;
+      s_axil_wstrb = write_data_done ? ~write_now.strobe : write_now.strobe;
       if (s_axil_awvalid && s_axil_awready === 1'b1 && live) write_address_done = 1;
       if (s_axil_wvalid && s_axil_wready === 1'b1 && live) write_data_done = 1;
-      if (write_address_done && write_data_done) write_address_cycle = cycle;
+      if (write_address_done && write_data_done) begin
+        write_address_cycle = cycle;
+        axil_results[write_now.number].address_cycle = cycle;
+      end
     end else begin
       s_axil_awaddr = 8'(rng.below(256));
       s_axil_wdata = 32'(rng.next());
@@ -943,28 +994,40 @@
     if (s_axil_rvalid === 1'b1 && live) begin
       if (!read_busy || !read_address_done) fail("s_axil_rvalid with no read taken");
       if (axil_rvalid_seen && s_axil_rdata !== axil_rdata_seen) fail("s_axil_rdata changed while waiting");
+      if (axil_rvalid_seen && s_axil_rresp !== axil_rresp_seen)
+        fail($sformatf("s_axil_rresp changed while waiting: %b, first seen %b, read of %h", s_axil_rresp,
+                       axil_rresp_seen, read_now.address));
       if (s_axil_rready) begin
         axil_results[read_now.number].done = 1;
         axil_results[read_now.number].data = s_axil_rdata;
         axil_results[read_now.number].response = s_axil_rresp;
         axil_results[read_now.number].data_cycle = cycle;
-        if (s_axil_rresp !== 2'b00) fail($sformatf("RRESP %b for a read of %h", s_axil_rresp, read_now.address));
+        if (s_axil_rresp !== read_response(read_now.address))
+          fail($sformatf("RRESP %b for a read of %h (%s), expected %b", s_axil_rresp, read_now.address,
+                         register_class_name(register_class(read_now.address)), read_response(read_now.address)));
+        axil_r_given[register_class(read_now.address)]++;
         read_busy = 0;
         axil_rvalid_seen = 0;
       end else begin
+        if (!axil_rvalid_seen) begin
+          axil_rdata_seen = s_axil_rdata;
+          axil_rresp_seen = s_axil_rresp;
+        end
         axil_rvalid_seen = 1;
-        axil_rdata_seen = s_axil_rdata;
+        if (read_busy) axil_r_waited[register_class(read_now.address)]++;
       end
     end
 
     // read address
-    if (!read_busy && axil_read_queue.size() > 0) begin
+    if (!read_busy && axil_read_queue.size() > 0 && !axil_held_by_reset()) begin
       read_now = axil_read_queue.pop_front();
+      axil_results[read_now.number].offer_cycle = cycle;
       read_busy = 1;
       read_address_done = 0;
     end
     s_axil_arvalid = read_busy && !read_address_done;
-    s_axil_araddr = read_busy ? read_now.address : 8'(rng.below(256));
+    if (read_busy) s_axil_araddr = read_address_done ? other_read_class(read_now.address) : read_now.address;
+    else s_axil_araddr = 8'(rng.below(256));
     if (s_axil_arvalid && s_axil_arready === 1'b1 && live) begin
       read_address_done = 1;
       axil_results[read_now.number].address_cycle = cycle;
@@ -1135,8 +1198,10 @@
     result.abandoned = 0;
     result.data = 0;
     result.response = 0;
+    result.offer_cycle = -1;
     result.address_cycle = -1;
     result.data_cycle = -1;
+    result.old_data = 0;
     axil_results[request.number] = result;
     if (write) axil_write_queue.push_back(request);
     else axil_read_queue.push_back(request);
@@ -1792,11 +1857,149 @@
     check_register(address);
   endtask
 
+  // One address of each class: RW, RO, unmapped below 0x20, unmapped at 0x80
+  // and above, picked at random with random low address bits
+  function automatic logic [7:0] class_address(int kind);
+    logic [7:0] address;
+    case (kind)
+      0:       address = rng.chance(25) ? REG_LANE_ENABLE : REG_CREDIT_BASE + 8'(4 * rng.below(LANES));
+      1:       case (rng.below(3))
+                 0:       address = REG_BLOCK_INFO + 8'(4 * rng.below(4));
+                 1:       address = REG_ERROR_BASE + 8'(4 * rng.below(LANES));
+                 default: address = REG_MISS_BASE + 8'(4 * rng.below(LANES));
+               endcase
+      2:       address = 8'h14 + 8'(4 * rng.below(3));
+      default: address = 8'h80 + 8'(4 * rng.below(32));
+    endcase
+    return address | 8'(rng.below(4));
+  endfunction
+
+  function automatic logic [3:0] strobe_of_kind(int kind);
+    if (kind == 0) return 4'h0;
+    if (kind == 1) return 4'(rng.range(1, 14));
+    return 4'hF;
+  endfunction
+
+  // Every word of the map written and read back, with the low address bits,
+  // the strobes (none, some, all) and the order of AW and W turning so that
+  // each class sees every combination of strobe kind and order
+  task automatic sweep_map(int pass);
+    for (int w = 0; w < 64; w++) begin
+      logic [7:0] address;
+      address = {6'(w), 2'((w + pass) % 4)};
+      check_write(address, 32'(rng.next()), strobe_of_kind((w + pass) % 3), (w + 2 * pass) % 3);
+    end
+    check_all_registers();
+  endtask
+
+  // A write and a read posted together, each answered by its own class. A
+  // read of the word being written returns the value before the write when
+  // its address is taken no later than the write's.
+  task automatic check_pair(int write_number, int read_number, logic [7:0] write_address, logic [7:0] read_address);
+    axil_result_t w;
+    axil_result_t r;
+    axil_wait(write_number);
+    axil_wait(read_number);
+    w = axil_results[write_number];
+    r = axil_results[read_number];
+    if (!w.done || !r.done) begin
+      fail($sformatf("write to %h or read of %h together not answered", write_address, read_address));
+      return;
+    end
+    if (register_class(write_address) == REG_RW && write_address[7:2] == read_address[7:2]) begin
+      longint low;
+      longint high;
+      model.expected_register(read_address & 8'hFC, r.address_cycle, r.data_cycle, low, high);
+      if (r.address_cycle <= w.address_cycle && r.data !== w.old_data)
+        fail($sformatf("read of %h together with a write returned %h, expected the old %h", read_address, r.data,
+                       w.old_data));
+      if (r.address_cycle > w.data_cycle && longint'(r.data) != low)
+        fail($sformatf("read of %h after a write returned %h, expected %h", read_address, r.data, low));
+      if (r.data !== w.old_data && longint'(r.data) != low)
+        fail($sformatf("read of %h during a write returned %h, expected %h or %h", read_address, r.data, w.old_data,
+                       low));
+    end else begin
+      check_read(read_number, read_address);
+    end
+    check_register(write_address);
+  endtask
+
+  task automatic check_together(logic [7:0] write_address, logic [7:0] read_address, int order);
+    int write_number;
+    int read_number;
+    write_number = axil_post(1, write_address, 32'(rng.next()), strobe_of_kind(rng.below(3)), order);
+    read_number = axil_post(0, read_address, 0, 0, 0);
+    check_pair(write_number, read_number, write_address, read_address);
+  endtask
+
+  // A write and a read of one class offered together in the first register
+  // clock cycle after a reset ends: rst_n alone (0), axil_rst_n alone (1) or
+  // both (2). They wait for their readies, then get their class's outcome.
+  task automatic check_after_reset(int reset_kind, int address_kind);
+    logic [7:0] address;
+    int write_number;
+    int read_number;
+    longint rise;
+    address = class_address(address_kind);
+    axil_hold_in_reset = 1;
+    if (reset_kind != 1) core_reset_left = CORE_RESET_MIN + rng.below(3);
+    if (reset_kind != 0) axil_reset_left = AXIL_RESET_MIN + rng.below(3);
+    if (reset_kind != 1) frontier_queue.delete();
+    write_number = axil_post(1, address, 32'(rng.next()), strobe_of_kind(rng.below(3)),
+                           (reset_kind + address_kind) % 3);
+    read_number = axil_post(0, address, 0, 0, 0);
+    while (core_reset_left > 0 || axil_reset_left > 0 || !rst_n || !axil_rst_n) tick();
+    rise = (reset_kind == 0) ? core_rise : (reset_kind == 1) ? axil_rise :
+           (core_rise > axil_rise) ? core_rise : axil_rise;
+    check_pair(write_number, read_number, address, address);
+    axil_hold_in_reset = 0;
+    for (int i = 0; i < 2; i++) begin
+      int number;
+      number = (i == 0) ? write_number : read_number;
+      if (axil_results[number].offer_cycle < rise || axil_results[number].offer_cycle > rise + 1)
+        fail($sformatf("%s of %h offered at cycle %0d, not in the first register cycle after the reset ended at %0d",
+                       (i == 0) ? "write" : "read", address, axil_results[number].offer_cycle, rise));
+      if (axil_results[number].address_cycle <= axil_results[number].offer_cycle)
+        fail($sformatf("%s of %h offered at cycle %0d, in the first cycle after a reset, taken at once at %0d",
+                       (i == 0) ? "write" : "read", address, axil_results[number].offer_cycle,
+                       axil_results[number].address_cycle));
+    end
+  endtask
+
+  // rst_n alone during a write and a read: both are still answered, each
+  // with its class's outcome. A counter read then may return any value, so
+  // the read-only address read is BLOCK_INFO.
+  task automatic check_during_core_reset(int delay, int write_kind, int read_kind);
+    logic [7:0] write_address;
+    logic [7:0] read_address;
+    int write_number;
+    int read_number;
+    write_address = class_address(write_kind);
+    read_address = (read_kind == 1) ? (REG_BLOCK_INFO | 8'(rng.below(4))) : class_address(read_kind);
+    write_number = axil_post(1, write_address, 32'(rng.next()), strobe_of_kind(rng.below(3)), delay % 3);
+    read_number = axil_post(0, read_address, 0, 0, 0);
+    tick(delay);
+    frontier_queue.delete();
+    core_reset(CORE_RESET_MIN + delay % 3);
+    check_pair(write_number, read_number, write_address, read_address);
+  endtask
+
+  // Every class must have been answered, and answered after waiting on ready
+  task automatic check_classes_seen();
+    for (int c = 0; c < 3; c++) begin
+      if (axil_b_given[c] == 0 || axil_r_given[c] == 0 || axil_b_waited[c] == 0 || axil_r_waited[c] == 0)
+        fail($sformatf("%s addresses: %0d B and %0d R responses, %0d and %0d cycles waiting on ready",
+                       register_class_name(c), axil_b_given[c], axil_r_given[c], axil_b_waited[c], axil_r_waited[c]));
+      $display("%s addresses: %0d B and %0d R responses, %0d and %0d cycles waiting on ready", register_class_name(c),
+               axil_b_given[c], axil_r_given[c], axil_b_waited[c], axil_r_waited[c]);
+    end
+  endtask
+
   task automatic run_regs();
     logic [31:0] value;
     int write_number;
     int read_number;
-    watchdog_cycles = 12000;
+    watchdog_cycles = 24000;
     start_run(0);
 
     // reset values, unmapped addresses and ignored address bits
@@ -1851,6 +2054,17 @@
     check_write(8'hE0, 32'hFFFF_FFFF, 4'hF, 2);
     check_all_registers();
 
+    // every word of the map, each answered by its class, with B and R held
+    for (int pass = 0; pass < 3; pass++) sweep_map(pass);
+
+    // a write and a read together, of each pair of classes
+    for (int a = 0; a < 4; a++)
+      for (int b = 0; b < 4; b++) begin
+        logic [7:0] write_address;
+        write_address = class_address(a);
+        check_together(write_address, (a == b) ? write_address : class_address(b), (a + b) % 3);
+      end
+
     // a write and a read of one register together return the old value
     value = 32'(model.threshold[3]);
     write_number = axil_post(1, REG_CREDIT_BASE + 8'hC, 32'h42, 4'hF, 0);
@@ -1862,6 +2076,51 @@
       fail($sformatf("read together with a write returned %h, expected the old %h",
                      axil_results[read_number].data, value));
     check_register(REG_CREDIT_BASE + 8'hC);
+
+    // a read at every offset from a write of one register: at or before the
+    // edge of the later of AW and W the old value, after it the new one, even
+    // while B still waits
+    axil_bready_percent = 30;
+    axil_rready_percent = 100;
+    begin
+      int before_write;
+      int before_response;
+      int after_response;
+      before_write = 0;
+      before_response = 0;
+      after_response = 0;
+      for (int offset = 0; offset < 8; offset++) begin
+        for (int order = 0; order < 3; order++) begin
+          logic [31:0] old_value;
+          logic [31:0] new_value;
+          logic [31:0] expected;
+          old_value = 32'(model.threshold[5]);
+          new_value = (old_value + 32'(37 * (offset + 1) + order)) % 256;
+          write_number = axil_post(1, REG_CREDIT_BASE + 8'h14, new_value, 4'hF, order);
+          tick(offset);
+          read_number = axil_post(0, REG_CREDIT_BASE + 8'h14, 0, 0, 0);
+          axil_wait(write_number);
+          axil_wait(read_number);
+          if (axil_results[read_number].address_cycle <= axil_results[write_number].address_cycle) begin
+            expected = old_value;
+            before_write++;
+          end else begin
+            expected = new_value;
+            if (axil_results[read_number].address_cycle < axil_results[write_number].data_cycle) before_response++;
+            else after_response++;
+          end
+          if (axil_results[read_number].data !== expected)
+            fail($sformatf("read %0d cycles after a write (order %0d, AR at %0d, AW and W at %0d, B at %0d) returned %h, expected %h",
+                           offset, order, axil_results[read_number].address_cycle,
+                           axil_results[write_number].address_cycle, axil_results[write_number].data_cycle,
+                           axil_results[read_number].data, expected));
+        end
+      end
+      $display("reads against a write: %0d at or before AW and W, %0d after them with B waiting, %0d after B",
+               before_write, before_response, after_response);
+      if (before_write == 0 || before_response == 0 || after_response == 0)
+        fail("the offset sweep missed a read position against the write");
+    end
     axil_bready_percent = 100;
     axil_rready_percent = 100;
 
@@ -1897,6 +2156,19 @@
     wait_drained(3000);
     write_register(REG_CREDIT_BASE, 1);
     check_all_registers();
+
+    // a write and a read of each class offered in the first cycle after each
+    // reset ends, with B and R held at random
+    axil_bready_percent = 50;
+    axil_rready_percent = 50;
+    for (int k = 0; k < 3; k++)
+      for (int c = 0; c < 4; c++) check_after_reset(k, c);
+    check_all_registers();
+
+    // rst_n alone in each cycle of a write and a read of each class
+    for (int d = 0; d < 12; d++) check_during_core_reset(d, d % 4, (d + d / 4 + 1) % 4);
+    check_all_registers();
+    check_classes_seen();
   endtask
 
   // ---------------------------------------------------------------------------
