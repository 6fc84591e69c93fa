--- a/tb/fbuf_tb.sv
+++ b/tb/fbuf_tb.sv
@@ -380,6 +380,11 @@
   // are high, so that it is offered in the first cycle after a reset ends
   bit            axil_hold_in_reset = 0;
 
+  // A write of LANE_ENABLE driven while axil_rst_n is low, where the register
+  // master offers only what offer_in_reset asks for
+  bit            reset_write_offer = 0;
+  logic [31:0]   reset_write_data = '0;
+
   // Responses given and cycles waited on ready, by address class
   int            axil_b_given[3];
   int            axil_r_given[3];
@@ -896,9 +901,14 @@
 
     if (!axil_rst_n) begin
       axil_abandon();
-      s_axil_awvalid = offer_in_reset;
-      s_axil_wvalid = offer_in_reset;
+      s_axil_awvalid = offer_in_reset || reset_write_offer;
+      s_axil_wvalid = offer_in_reset || reset_write_offer;
       s_axil_arvalid = offer_in_reset;
+      if (reset_write_offer) begin
+        s_axil_awaddr = REG_LANE_ENABLE;
+        s_axil_wdata = reset_write_data;
+        s_axil_wstrb = 4'hF;
+      end
       s_axil_bready = 1;
       s_axil_rready = 1;
       return;
@@ -1384,8 +1394,13 @@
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
@@ -1398,10 +1413,13 @@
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
@@ -1932,30 +1950,39 @@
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
@@ -2162,7 +2189,15 @@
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
@@ -2212,6 +2247,248 @@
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
+  // Drops axil_rst_n in a clk cycle in which axil_clk reads phase, so 1 falls
+  // half a clk cycle after a register clock edge and 0 half a cycle before
+  // one. first_edge returns the cycle after which the first register clock
+  // edge samples the low input.
+  task automatic axil_reset_in_phase(bit phase, int cycles, output longint first_edge);
+    while (axil_clk !== !phase) tick();
+    axil_reset_left = cycles;
+    tick();
+    if (axil_fall != cycle || axil_clk !== phase)
+      fail($sformatf("bench: axil_rst_n fell at cycle %0d with axil_clk %b, wanted cycle %0d and %b", axil_fall,
+                     axil_clk, cycle, phase));
+    first_edge = phase ? cycle + 1 : cycle;
+  endtask
+
+  // Lists sent with no write to LANE_ENABLE, which must reach every lane
+  task automatic lists_reach_every_lane(int count, string after);
+    descriptor_t sent[$];
+    bit          reached[LANES];
+    for (int i = 0; i < count; i++) begin
+      int degree;
+      degree = rng.range(1, 60);
+      sent.push_back(new_descriptor(random_offset_edges(degree, 0), degree));
+      send(sent[i]);
+    end
+    wait_drained(8000);
+    foreach (reached[l]) reached[l] = 0;
+    foreach (sent[i]) begin
+      int lane;
+      lane = model.descriptors[model.by_vertex[int'(sent[i].vertex)]].lane;
+      if (lane >= 0) reached[lane] = 1;
+    end
+    foreach (reached[l])
+      if (!reached[l]) fail($sformatf("lane %0d took none of %0d lists sent after %s", l, count, after));
+  endtask
+
+  // axil_rst_n alone at exactly its minimum length in mid-traffic, from a
+  // LANE_ENABLE with lanes disabled
+  task automatic minimum_reset(bit phase);
+    int     read_number;
+    longint first_edge;
+    write_register(REG_LANE_ENABLE, 32'(rng.range(0, 254)));
+    traffic(24);
+    tick(rng.range(20, 120));
+    axil_reset_in_phase(phase, AXIL_RESET_MIN, first_edge);
+    $display("axil_rst_n alone for %0d cycles from cycle %0d, phase %0d, in mid-traffic", AXIL_RESET_MIN, cycle, phase);
+    axil_hold_in_reset = 1;
+    read_number = axil_post(0, REG_LANE_ENABLE | 8'(rng.below(4)), 0, 0, 0);
+    check_first_access(-1, read_number, REG_LANE_ENABLE, 1);
+    lists_reach_every_lane(3 * LANES, $sformatf("axil_rst_n of %0d cycles in phase %0d", AXIL_RESET_MIN, phase));
+  endtask
+
+  // First cycles at which the write response, a line request and the list
+  // entry of one lane are seen
+  longint wake_response;
+  longint wake_request;
+  longint wake_entry;
+
+  function automatic void wake_clear();
+    wake_response = -1;
+    wake_request = -1;
+    wake_entry = -1;
+  endfunction
+
+  function automatic void wake_look(int lane);
+    if (wake_response < 0 && s_axil_bvalid === 1'b1) wake_response = cycle;
+    if (wake_request < 0 && m_axi_arvalid === 1'b1) wake_request = cycle;
+    if (wake_entry < 0 && lane_list_valid[lane] === 1'b1) wake_entry = cycle;
+  endfunction
+
+  task automatic wake_wait(int lane, bit need_response, int limit);
+    for (int i = 0; i < limit; i++) begin
+      if (wake_request >= 0 && wake_entry >= 0 && (wake_response >= 0 || !need_response)) break;
+      tick();
+      wake_look(lane);
+    end
+  endtask
+
+  // A descriptor sent while every lane is disabled must wait in the queue
+  task automatic send_waiting(descriptor_t waiting);
+    longint requests;
+    int     popped;
+    requests = ar_transfers;
+    popped = model.lists_popped;
+    send(waiting);
+    wait_frontier_empty(200);
+    tick(12);
+    if (ar_transfers != requests || m_axi_arvalid !== 1'b0 || model.lists_popped != popped || lane_list_valid !== '0)
+      fail($sformatf("vertex %0d was assigned while every lane was disabled", waiting.vertex));
+  endtask
+
+  // Every lane is disabled and idle with a descriptor waiting, so no lane
+  // clock has a reason to run. An enable by write of the lane before the one
+  // under test gives the cycles from the loading edge to the first line
+  // request and list entry. axil_rst_n alone at its minimum length must then
+  // reach both in as many cycles from the edge at which its synchronized
+  // reset loads the enables, on the next lane in round-robin order. With
+  // collide set, a write of 0 to LANE_ENABLE is taken one register cycle
+  // earlier, so that it is made at that same edge and the reset must win.
+  task automatic wake_by_reset(bit phase, bit collide);
+    descriptor_t waiting;
+    int          lane;
+    int          previous;
+    int          degree;
+    int          index;
+    int          read_number;
+    int          write_number;
+    longint      first_edge;
+    longint      load;
+    longint      to_request;
+    longint      to_entry;
+    longint      edges_before;
+    string       name;
+
+    lane = rng.below(LANES);
+    previous = (lane + LANES - 1) % LANES;
+    name = $sformatf("lane %0d woken by axil_rst_n in phase %0d", lane, phase);
+    if (collide) name = {name, " against a write of 0"};
+    set_processors(MODE_STREAM, 2, 100, SHRINK_AT_ONCE);
+    memory_latency_min = 10;
+    memory_latency_max = 40;
+
+    // every lane disabled and idle
+    write_register(REG_LANE_ENABLE, 32'h00);
+    wait_drained(8000);
+    tick(16);
+
+    // reference timing, from an enable by write
+    degree = rng.range(1, 60);
+    send_waiting(new_descriptor(random_offset_edges(degree, 0), degree));
+    write_number = axil_post(1, REG_LANE_ENABLE, 32'(1) << previous, 4'hF, rng.below(3));
+    wake_clear();
+    wake_wait(previous, 1, 200);
+    if (wake_response < 0 || wake_request < 0 || wake_entry < 0) begin
+      fail($sformatf("enable of lane %0d by write: response at %0d, line request at %0d, list entry at %0d", previous,
+                     wake_response, wake_request, wake_entry));
+      finish_run();
+    end
+    to_request = wake_request - wake_response;
+    to_entry = wake_entry - wake_response;
+    axil_wait(write_number);
+    wait_drained(4000);
+    write_register(REG_LANE_ENABLE, 32'h00);
+    tick(16);
+
+    // next descriptor waiting on idle, disabled lanes
+    degree = rng.range(1, 60);
+    waiting = new_descriptor(random_offset_edges(degree, 0), degree);
+    send_waiting(waiting);
+    edges_before = edges_returned[lane];
+
+    // The enables load at the fourth register clock edge after the fall,
+    // behind two synchronizer flops and the reset pipeline register.
+    wake_clear();
+    axil_reset_in_phase(phase, AXIL_RESET_MIN, first_edge);
+    wake_look(lane);
+    axil_hold_in_reset = 1;
+    read_number = axil_post(0, REG_LANE_ENABLE | 8'(rng.below(4)), 0, 0, 0);
+    load = first_edge + 7;
+    if (collide) begin
+      reset_write_data = 32'h0;
+      while (cycle < first_edge + 3) begin
+        tick();
+        wake_look(lane);
+      end
+      reset_write_offer = 1;
+      tick();
+      wake_look(lane);
+      if (s_axil_awvalid !== 1'b1 || s_axil_wvalid !== 1'b1 || s_axil_awready !== 1'b1 || s_axil_wready !== 1'b1)
+        fail($sformatf("%s: AW and W at cycle %0d, valid %b%b, ready %b%b, so the write is not made at the load edge",
+                       name, cycle, s_axil_awvalid, s_axil_wvalid, s_axil_awready, s_axil_wready));
+      tick();
+      wake_look(lane);
+      reset_write_offer = 0;
+    end
+    wake_wait(lane, 0, 200);
+    if (wake_request != load + to_request || wake_entry != load + to_entry)
+      fail($sformatf("%s: line request at cycle %0d and list entry at %0d, expected %0d and %0d, as after a write",
+                     name, wake_request, wake_entry, load + to_request, load + to_entry));
+    check_first_access(-1, read_number, REG_LANE_ENABLE, 1);
+    $display("%s: line request %0d and list entry %0d cycles after the enables are loaded", name, to_request, to_entry);
+
+    // the list completes on that lane
+    wait_drained(8000);
+    index = model.by_vertex[int'(waiting.vertex)];
+    if (model.descriptors[index].lane != lane)
+      fail($sformatf("%s: its list went to lane %0d", name, model.descriptors[index].lane));
+    if (edges_returned[lane] - edges_before < degree)
+      fail($sformatf("%s: %0d edges read back of a list of %0d", name, edges_returned[lane] - edges_before, degree));
+    lists_reach_every_lane(3 * LANES, name);
+    check_all_registers();
+  endtask
+
   task automatic run_resets();
     int read_number;
     int write_number;
@@ -2221,6 +2498,19 @@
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
@@ -2264,20 +2554,12 @@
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
@@ -2285,10 +2567,11 @@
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
@@ -2300,7 +2583,6 @@
     tick(100);
     axil_reset(AXIL_RESET_MIN);
     check_register(REG_LANE_ENABLE);
-    write_register(REG_LANE_ENABLE, 32'hFF);
     frontier_queue.delete();
     core_reset(CORE_RESET_MIN);
     traffic(30);
@@ -2314,8 +2596,10 @@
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
@@ -2324,6 +2608,12 @@
       wait_drained(8000);
       check_all_registers();
     end
+
+    // axil_rst_n alone at exactly its minimum length, falling in each phase
+    // of axil_clk, in mid-traffic and on idle lanes, and against a write of
+    // LANE_ENABLE made at the edge where the reset is loaded
+    for (int phase = 0; phase < 2; phase++) minimum_reset(phase);
+    for (int k = 0; k < 4; k++) wake_by_reset(k % 2, k / 2);
   endtask
 
   // ---------------------------------------------------------------------------
