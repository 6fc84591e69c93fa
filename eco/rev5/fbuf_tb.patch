--- a/tb/fbuf_tb.sv
+++ b/tb/fbuf_tb.sv
@@ -1384,8 +1384,13 @@
   endtask
 
   // Opening reset of every run. Inputs toggle during it, so that the block
-  // must leave reset from whatever state it started in.
+  // must leave reset from whatever state it started in. A read of
+  // LANE_ENABLE is offered in the first cycle after it and must find every
+  // lane enabled. A run that wants the lanes disabled writes 0 in that same
+  // cycle, so the read is answered with the reset value all the same.
   task automatic start_run(bit enable_all);
+    int read_number;
+    int write_number;
     for (int l = 0; l < LANES; l++) begin
       processor_mode[l] = MODE_IDLE;
       processor_pop_ahead[l] = 2;
@@ -1398,10 +1403,13 @@
     axil_reset_left = rng.range(AXIL_RESET_MIN, AXIL_RESET_MIN + 6);
     core_fall = 0;
     axil_fall = 0;
+    axil_hold_in_reset = 1;
+    read_number = axil_post(0, REG_LANE_ENABLE, 0, 0, 0);
+    write_number = enable_all ? -1 : axil_post(1, REG_LANE_ENABLE, 32'h00, 4'hF, 0);
     tick(20);
     offer_in_reset = 0;
     wait_core_live();
-    if (enable_all) write_register(REG_LANE_ENABLE, 32'hFF);
+    check_first_access(write_number, read_number, REG_LANE_ENABLE, 2);
   endtask
 
   // The line requests of eight lanes share one address channel, so each lane
@@ -1932,30 +1940,39 @@
     check_pair(write_number, read_number, write_address, read_address);
   endtask
 
-  // A write and a read of one class offered together in the first register
-  // clock cycle after a reset ends: rst_n alone (0), axil_rst_n alone (1) or
-  // both (2). They wait for their readies, then get their class's outcome.
-  task automatic check_after_reset(int reset_kind, int address_kind);
-    logic [7:0] address;
+  // A write and a read of one address offered together in the first
+  // register clock cycle after a reset ends: rst_n alone (0), axil_rst_n
+  // alone (1) or both (2). They wait for their readies, then get their
+  // class's outcome.
+  task automatic check_after_reset(int reset_kind, logic [7:0] address, int order);
     int write_number;
     int read_number;
-    longint rise;
-    address = class_address(address_kind);
     axil_hold_in_reset = 1;
     if (reset_kind != 1) core_reset_left = CORE_RESET_MIN + rng.below(3);
     if (reset_kind != 0) axil_reset_left = AXIL_RESET_MIN + rng.below(3);
     if (reset_kind != 1) frontier_queue.delete();
-    write_number = axil_post(1, address, 32'(rng.next()), strobe_of_kind(rng.below(3)),
-                           (reset_kind + address_kind) % 3);
+    write_number = axil_post(1, address, 32'(rng.next()), strobe_of_kind(rng.below(3)), order);
     read_number = axil_post(0, address, 0, 0, 0);
+    check_first_access(write_number, read_number, address, reset_kind);
+  endtask
+
+  // Waits for the resets under way to end, then checks the accesses held
+  // back by axil_hold_in_reset: each offered in the first register cycle
+  // after the reset of reset_kind ended, none taken in the cycle it was
+  // offered, and each answered as its class and the register value say. A
+  // write_number below 0 means a read alone.
+  task automatic check_first_access(int write_number, int read_number, logic [7:0] address, int reset_kind);
+    longint rise;
     while (core_reset_left > 0 || axil_reset_left > 0 || !rst_n || !axil_rst_n) tick();
     rise = (reset_kind == 0) ? core_rise : (reset_kind == 1) ? axil_rise :
            (core_rise > axil_rise) ? core_rise : axil_rise;
-    check_pair(write_number, read_number, address, address);
+    if (write_number >= 0) check_pair(write_number, read_number, address, address);
+    else check_read(read_number, address);
     axil_hold_in_reset = 0;
     for (int i = 0; i < 2; i++) begin
       int number;
       number = (i == 0) ? write_number : read_number;
+      if (number < 0) continue;
       if (axil_results[number].offer_cycle < rise || axil_results[number].offer_cycle > rise + 1)
         fail($sformatf("%s of %h offered at cycle %0d, not in the first register cycle after the reset ended at %0d",
                        (i == 0) ? "write" : "read", address, axil_results[number].offer_cycle, rise));
@@ -2162,7 +2179,15 @@
     axil_bready_percent = 50;
     axil_rready_percent = 50;
     for (int k = 0; k < 3; k++)
-      for (int c = 0; c < 4; c++) check_after_reset(k, c);
+      for (int c = 0; c < 4; c++) check_after_reset(k, class_address(c), (k + c) % 3);
+    check_all_registers();
+
+    // LANE_ENABLE written and read in the first cycle after each reset, from
+    // a value that the reset of the register block changes
+    for (int k = 0; k < 3; k++) begin
+      write_register(REG_LANE_ENABLE, 32'(rng.range(1, 254)));
+      check_after_reset(k, REG_LANE_ENABLE | 8'(rng.below(4)), k);
+    end
     check_all_registers();
 
     // rst_n alone in each cycle of a write and a read of each class
@@ -2212,6 +2237,56 @@
     for (int i = 0; i < lists; i++) send_list(rng.range(0, 90), rng.chance(40));
   endtask
 
+  // A lane that software disabled, with every line of its list requested and
+  // the fills held back, comes back enabled through axil_rst_n alone. Its
+  // held fills then complete its list, and it takes new lists where its ring
+  // stands. A write in progress is abandoned by the reset.
+  task automatic reenable_by_reset();
+    descriptor_t held_list;
+    int          lane;
+    int          held_index;
+    int          read_number;
+    int          write_number;
+    int          degree;
+    bit          outstanding;
+
+    lane = rng.below(LANES);
+    degree = rng.range(100, 900);
+    write_register(REG_LANE_ENABLE, 32'(1) << lane);
+    memory_hold = 1;
+    memory_release_low = -1;
+    memory_release_high = -1;
+    held_list = new_descriptor(random_offset_edges(degree, 0), degree);
+    send(held_list);
+    wait_tags_busy(held_list.lines, 2000);
+    write_register(REG_LANE_ENABLE, 32'hFF & ~(32'(1) << lane));
+    traffic(80);
+    tick(150);
+    held_index = model.by_vertex[int'(held_list.vertex)];
+
+    write_number = axil_post(1, REG_CREDIT_BASE + 8'h4, 32'h9, 4'hF, 1);
+    tick(3);
+    outstanding = 0;
+    foreach (memory_pending[i])
+      if (memory_pending[i].line >= longint'(held_list.first_line) &&
+          memory_pending[i].line < longint'(held_list.first_line) + held_list.lines) outstanding = 1;
+    if (!outstanding) fail($sformatf("no fill of lane %0d was outstanding when axil_rst_n fell", lane));
+    axil_hold_in_reset = 1;
+    read_number = axil_post(0, REG_LANE_ENABLE, 0, 0, 0);
+    axil_reset_left = AXIL_RESET_MIN;
+    check_first_access(-1, read_number, REG_LANE_ENABLE, 1);
+    $display("lane %0d enabled again by axil_rst_n at cycle %0d with fills of its list held", lane, axil_rise);
+
+    memory_hold = 0;
+    traffic(40);
+    wait_drained(8000);
+    if (model.descriptors[held_index].lane != lane)
+      fail($sformatf("the held list did not complete on lane %0d", lane));
+    if (model.last_index[lane] <= held_index)
+      fail($sformatf("lane %0d took no list after axil_rst_n enabled it again", lane));
+    check_all_registers();
+  endtask
+
   task automatic run_resets();
     int read_number;
     int write_number;
@@ -2221,6 +2296,19 @@
     memory_latency_min = 10;
     memory_latency_max = 200;
 
+    // rst_n alone in mid-traffic while LANE_ENABLE still holds its reset
+    // value, which it keeps, so lists flow again with no write
+    traffic(40);
+    tick(rng.range(50, 200));
+    axil_hold_in_reset = 1;
+    read_number = axil_post(0, REG_LANE_ENABLE | 8'(rng.below(4)), 0, 0, 0);
+    frontier_queue.delete();
+    core_reset_left = CORE_RESET_MIN + rng.below(3);
+    check_first_access(-1, read_number, REG_LANE_ENABLE, 0);
+    traffic(40);
+    wait_drained(8000);
+    check_all_registers();
+
     // rst_n alone at its minimum length, with every tag outstanding and
     // responses waiting, accesses offered during it and right after it
     memory_hold = 1;
@@ -2264,20 +2352,12 @@
     check_all_registers();
 
     // axil_rst_n alone at its minimum length in mid-traffic, with a write
-    // abandoned, then the lanes enabled again from the first cycle
-    traffic(80);
-    tick(150);
-    write_number = axil_post(1, REG_CREDIT_BASE + 8'h4, 32'h9, 4'hF, 1);
-    tick(3);
-    axil_reset(AXIL_RESET_MIN);
-    write_number = axil_post(1, REG_LANE_ENABLE, 32'hFF, 4'hF, 0);
-    offer_after_reset = 1;
-    axil_wait(write_number);
-    offer_after_reset = 0;
-    wait_drained(8000);
-    check_all_registers();
+    // abandoned and a disabled lane's fills held
+    reenable_by_reset();
 
-    // both together, in mid-traffic, at their minimum lengths
+    // both together, in mid-traffic, at their minimum lengths, with some
+    // lanes disabled before them and LANE_ENABLE written and read as they end
+    write_register(REG_LANE_ENABLE, 32'(rng.range(1, 254)));
     traffic(80);
     tick(200);
     offer_in_reset = 1;
@@ -2285,10 +2365,11 @@
     frontier_queue.delete();
     both_resets(CORE_RESET_MIN, AXIL_RESET_MIN);
     offer_in_reset = 0;
-    write_number = axil_post(1, REG_LANE_ENABLE, 32'hFF, 4'hF, 2);
+    write_number = axil_post(1, REG_LANE_ENABLE, 32'(rng.range(1, 255)), 4'hF, 2);
+    read_number = axil_post(0, REG_LANE_ENABLE, 0, 0, 0);
     send_list(rng.range(1, 40), 0);
     offer_done();
-    axil_wait(write_number);
+    check_pair(write_number, read_number, REG_LANE_ENABLE, REG_LANE_ENABLE);
     traffic(30);
     wait_drained(8000);
     check_all_registers();
@@ -2300,7 +2381,6 @@
     tick(100);
     axil_reset(AXIL_RESET_MIN);
     check_register(REG_LANE_ENABLE);
-    write_register(REG_LANE_ENABLE, 32'hFF);
     frontier_queue.delete();
     core_reset(CORE_RESET_MIN);
     traffic(30);
@@ -2314,8 +2394,10 @@
       traffic(40);
       tick(rng.range(50, 300));
       if (k == 1) begin
+        write_register(REG_LANE_ENABLE, 32'(rng.range(1, 254)), 4'hF, k);
+        tick(rng.range(0, 40));
         axil_reset(rng.range(AXIL_RESET_MIN, 20));
-        write_register(REG_LANE_ENABLE, 32'hFF, 4'hF, k);
+        check_register(REG_LANE_ENABLE);
       end else begin
         frontier_queue.delete();
         core_reset(rng.range(CORE_RESET_MIN, 20));
