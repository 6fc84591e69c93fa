--- /dev/null
+++ b/tb/fbuf_regs_tb.sv
@@ -0,0 +1,373 @@
+// -----------------------------------------------------------------------------
+// fbuf_regs_tb.sv
+// Register slave of revision 3 at any lane count
+// -----------------------------------------------------------------------------
+
+// The block's bench runs the built size of eight lanes, where every per-lane
+// address belongs to a lane. This bench runs the register slave alone at the
+// lane count given by LANES, so that the per-lane addresses of lanes at or
+// above the smaller of LANES and 8 are seen to be unmapped (Tempest-FBUF
+// Interface, section 5.1), and a nine-lane build is seen to leave lane 8
+// without registers and at its reset threshold of 1. Every word of the map is
+// written and read in each order of AW and W, with the response held while
+// the handshake waits on ready; the expected outcome comes from the register
+// table and the response table of the interface document.
+
+`timescale 1ns/1ps
+
+module fbuf_regs_tb;
+  import fbuf_pkg::*;
+
+  parameter int unsigned LANES = 8;
+  localparam int unsigned MAPPED = (LANES < 8) ? LANES : 8;
+
+  localparam logic [1:0] OKAY   = 2'b00;
+  localparam logic [1:0] SLVERR = 2'b10;
+
+  typedef enum int { RW, RO, UNMAPPED } access_class_t;
+
+  // ---------------------------------------------------------------------------
+  // Clocks and ports
+  // ---------------------------------------------------------------------------
+
+  logic axil_clk = 1'b0;
+  logic clk      = 1'b0;
+  always #0.709  axil_clk = ~axil_clk;
+  always #0.3545 clk      = ~clk;
+
+  logic                          axil_reset = 1'b1;
+  logic                          core_reset = 1'b1;
+  logic                          s_axil_awvalid = 1'b0;
+  wire                           s_axil_awready;
+  logic [7:0]                    s_axil_awaddr = '0;
+  logic                          s_axil_wvalid = 1'b0;
+  wire                           s_axil_wready;
+  logic [31:0]                   s_axil_wdata = '0;
+  logic [3:0]                    s_axil_wstrb = '0;
+  wire                           s_axil_bvalid;
+  logic                          s_axil_bready = 1'b0;
+  wire  [1:0]                    s_axil_bresp;
+  logic                          s_axil_arvalid = 1'b0;
+  wire                           s_axil_arready;
+  logic [7:0]                    s_axil_araddr = '0;
+  wire                           s_axil_rvalid;
+  logic                          s_axil_rready = 1'b0;
+  wire  [31:0]                   s_axil_rdata;
+  wire  [1:0]                    s_axil_rresp;
+  wire  [LANES-1:0]              lane_enable;
+  wire  [POINTER_BITS*LANES-1:0] credit_threshold;
+  logic [8:0]                    tags_in_use = 9'h1A5;
+  logic                          zero_degree = 1'b0;
+  logic                          dropped = 1'b0;
+  logic [LANES-1:0]              error_line = '0;
+  logic [LANES-1:0]              window_miss = '0;
+
+  fbuf_regs #(.LANES(LANES)) dut (.*);
+
+  // ---------------------------------------------------------------------------
+  // Expected state, from the interface document
+  // ---------------------------------------------------------------------------
+
+  logic [LANES-1:0] enable_model = '0;
+  int unsigned      threshold_model [LANES];
+  int unsigned      zero_model = 0;
+  int unsigned      dropped_model = 0;
+  int unsigned      error_model [LANES];
+  int unsigned      miss_model [LANES];
+  int               failures = 0;
+  int               writes [3];
+  int               reads [3];
+  int               waited_b = 0;
+  int               waited_r = 0;
+
+  function automatic access_class_t word_class(int word, bit write);
+    if (word == 0) return RW;
+    if (word >= 1 && word <= 4) return RO;
+    if (word >= 8 && word < 8 + MAPPED) return RW;
+    if (word >= 16 && word < 16 + MAPPED) return RO;
+    if (word >= 24 && word < 24 + MAPPED) return RO;
+    return UNMAPPED;
+  endfunction
+
+  function automatic logic [1:0] write_response(int word);
+    return (word_class(word, 1) == RW) ? OKAY : SLVERR;
+  endfunction
+
+  function automatic logic [1:0] read_response(int word);
+    return (word_class(word, 0) == UNMAPPED) ? SLVERR : OKAY;
+  endfunction
+
+  function automatic logic [31:0] read_model(int word);
+    logic [31:0] value;
+    value = '0;
+    if (word_class(word, 0) == UNMAPPED) return value;
+    case (word)
+      0: value[LANES-1:0] = enable_model;
+      1: value[3:0]       = 4'(LANES);
+      2: value[8:0]       = tags_in_use;
+      3: value            = zero_model;
+      4: value            = dropped_model;
+      default: begin
+        if (word >= 8 && word < 16)  value = threshold_model[word - 8];
+        if (word >= 16 && word < 24) value = error_model[word - 16];
+        if (word >= 24 && word < 32) value = miss_model[word - 24];
+      end
+    endcase
+    return value;
+  endfunction
+
+  // A write to a RW word changes only its own register; wstrb is honoured
+  // byte by byte and a threshold saturates at 256.
+  function automatic void write_model(int word, logic [31:0] data, logic [3:0] strobe);
+    logic [31:0] merged;
+    if (word_class(word, 1) != RW) return;
+    if (word == 0) begin
+      for (int l = 0; l < LANES; l++) begin
+        if (strobe[l / 8]) enable_model[l] = data[l];
+      end
+    end else begin
+      merged = threshold_model[word - 8];
+      for (int b = 0; b < 4; b++) begin
+        if (strobe[b]) merged[8*b +: 8] = data[8*b +: 8];
+      end
+      threshold_model[word - 8] = (merged > 256) ? 256 : merged;
+    end
+  endfunction
+
+  task automatic fail(string text);
+    failures++;
+    $display("FAIL  %s", text);
+  endtask
+
+  // The configuration outputs against the model, lanes without registers
+  // included
+  task automatic check_outputs(string when);
+    if (lane_enable !== enable_model) begin
+      fail($sformatf("%s: lane_enable %h, expected %h", when, lane_enable, enable_model));
+    end
+    for (int l = 0; l < LANES; l++) begin
+      if (credit_threshold[POINTER_BITS*l +: POINTER_BITS] !== POINTER_BITS'(threshold_model[l])) begin
+        fail($sformatf("%s: credit threshold of lane %0d is %0d, expected %0d", when, l,
+                       credit_threshold[POINTER_BITS*l +: POINTER_BITS], threshold_model[l]));
+      end
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Responses held while valid waits on ready
+  // ---------------------------------------------------------------------------
+
+  logic [1:0]  bresp_last;
+  logic [1:0]  rresp_last;
+  logic [31:0] rdata_last;
+  logic        bwait = 1'b0;
+  logic        rwait = 1'b0;
+
+  always @(posedge axil_clk) begin
+    if (!axil_reset) begin
+      if (!s_axil_bvalid && s_axil_bresp !== OKAY) fail($sformatf("BRESP %b while BVALID is low", s_axil_bresp));
+      if (!s_axil_rvalid && s_axil_rresp !== OKAY) fail($sformatf("RRESP %b while RVALID is low", s_axil_rresp));
+      if (bwait && s_axil_bresp !== bresp_last) fail("BRESP changed while BVALID waited on BREADY");
+      if (rwait && (s_axil_rresp !== rresp_last || s_axil_rdata !== rdata_last)) begin
+        fail("RRESP or RDATA changed while RVALID waited on RREADY");
+      end
+      bwait      <= s_axil_bvalid && !s_axil_bready;
+      rwait      <= s_axil_rvalid && !s_axil_rready;
+      bresp_last <= s_axil_bresp;
+      rresp_last <= s_axil_rresp;
+      rdata_last <= s_axil_rdata;
+    end
+  end
+
+  // ---------------------------------------------------------------------------
+  // Transfers
+  // ---------------------------------------------------------------------------
+
+  // Handshakes are sampled at the falling edge, half a cycle before the
+  // rising edge that takes them.
+  // order 0: AW before W, 1: W before AW, 2: both together. The response is
+  // left waiting on ready for wait_cycles edges.
+  task automatic axil_write(int word, logic [31:0] data, logic [3:0] strobe, int order, int wait_cycles);
+    logic [1:0] response;
+    bit         address_taken;
+    bit         data_taken;
+    @(negedge axil_clk);
+    if (order != 1) begin
+      s_axil_awvalid = 1'b1;
+      s_axil_awaddr  = 8'(word * 4);
+    end
+    if (order != 0) begin
+      s_axil_wvalid = 1'b1;
+      s_axil_wdata  = data;
+      s_axil_wstrb  = strobe;
+    end
+    while (s_axil_awvalid || s_axil_wvalid) begin
+      #0.2;
+      address_taken = s_axil_awvalid && s_axil_awready;
+      data_taken    = s_axil_wvalid && s_axil_wready;
+      @(posedge axil_clk);
+      #0.1;
+      if (address_taken) begin
+        s_axil_awvalid = 1'b0;
+        s_axil_awaddr  = 8'hFC;
+        if (order == 0) begin
+          s_axil_wvalid = 1'b1;
+          s_axil_wdata  = data;
+          s_axil_wstrb  = strobe;
+        end
+      end
+      if (data_taken) begin
+        s_axil_wvalid = 1'b0;
+        s_axil_wdata  = ~data;
+        s_axil_wstrb  = 4'hF;
+        if (order == 1) begin
+          s_axil_awvalid = 1'b1;
+          s_axil_awaddr  = 8'(word * 4);
+        end
+      end
+      @(negedge axil_clk);
+    end
+    while (!s_axil_bvalid) @(negedge axil_clk);
+    repeat (wait_cycles) @(negedge axil_clk);
+    waited_b += wait_cycles;
+    s_axil_bready = 1'b1;
+    #0.2;
+    response = s_axil_bresp;
+    @(posedge axil_clk);
+    #0.1 s_axil_bready = 1'b0;
+    write_model(word, data, strobe);
+    writes[word_class(word, 1)]++;
+    if (response !== write_response(word)) begin
+      fail($sformatf("write of word 0x%02h: BRESP %b, expected %b", word * 4, response, write_response(word)));
+    end
+  endtask
+
+  task automatic axil_read(int word, int wait_cycles);
+    logic [1:0]  response;
+    logic [31:0] data;
+    bit          taken;
+    @(negedge axil_clk);
+    s_axil_arvalid = 1'b1;
+    s_axil_araddr  = 8'(word * 4);
+    do begin
+      #0.2;
+      taken = s_axil_arready;
+      @(posedge axil_clk);
+      #0.1;
+      if (!taken) @(negedge axil_clk);
+    end while (!taken);
+    s_axil_arvalid = 1'b0;
+    s_axil_araddr  = 8'h04;
+    @(negedge axil_clk);
+    while (!s_axil_rvalid) @(negedge axil_clk);
+    repeat (wait_cycles) @(negedge axil_clk);
+    waited_r += wait_cycles;
+    s_axil_rready = 1'b1;
+    #0.2;
+    response = s_axil_rresp;
+    data     = s_axil_rdata;
+    @(posedge axil_clk);
+    #0.1 s_axil_rready = 1'b0;
+    reads[word_class(word, 0)]++;
+    if (response !== read_response(word)) begin
+      fail($sformatf("read of word 0x%02h: RRESP %b, expected %b", word * 4, response, read_response(word)));
+    end
+    if (data !== read_model(word)) begin
+      fail($sformatf("read of word 0x%02h: RDATA %h, expected %h", word * 4, data, read_model(word)));
+    end
+  endtask
+
+  // Events are counted in the clk domain: each lane gets a count of its own.
+  task automatic pulse_events();
+    int unsigned most;
+    most = 2 * LANES + 6;
+    for (int n = 0; n < most; n++) begin
+      @(negedge clk);
+      zero_degree = (n < 3);
+      dropped     = (n < 5);
+      for (int l = 0; l < LANES; l++) begin
+        error_line[l]  = (n < l + 1);
+        window_miss[l] = (n < 2 * l + 2);
+      end
+    end
+    @(negedge clk);
+    zero_degree = 1'b0;
+    dropped     = 1'b0;
+    error_line  = '0;
+    window_miss = '0;
+    zero_model    = 3;
+    dropped_model = 5;
+    for (int l = 0; l < LANES; l++) begin
+      error_model[l] = l + 1;
+      miss_model[l]  = 2 * l + 2;
+    end
+    repeat (4) @(negedge clk);
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // Sequence
+  // ---------------------------------------------------------------------------
+
+  initial begin
+    for (int l = 0; l < LANES; l++) begin
+      threshold_model[l] = 1;
+      error_model[l]     = 0;
+      miss_model[l]      = 0;
+    end
+    $display("register slave bench, LANES %0d, %0d lanes with registers", LANES, MAPPED);
+    repeat (4) @(negedge axil_clk);
+    axil_reset = 1'b0;
+    core_reset = 1'b0;
+    repeat (2) @(negedge axil_clk);
+    check_outputs("after reset");
+
+    pulse_events();
+
+    // Every word read from reset values, then written with a value that
+    // would change a register if the write were made, then read again.
+    for (int word = 0; word < 64; word++) begin
+      axil_read(word, word % 3);
+    end
+    for (int word = 0; word < 64; word++) begin
+      axil_write(word, 32'hFFFF_FFFF, 4'hF, word % 3, (word / 3) % 3);
+      check_outputs($sformatf("after the write of word 0x%02h", word * 4));
+    end
+    for (int word = 0; word < 64; word++) begin
+      axil_read(word, (word + 1) % 3);
+    end
+
+    // Partial and empty strobes on the RW words, in every order
+    for (int word = 0; word < 16; word++) begin
+      axil_write(word, 32'h0000_0000 + 7 * word + 2, 4'h1, (word + 1) % 3, 1);
+      axil_write(word, 32'h0000_0100, 4'h2, (word + 2) % 3, 0);
+      axil_write(word, 32'h0000_0000, 4'h0, word % 3, 2);
+      check_outputs($sformatf("after the strobed writes of word 0x%02h", word * 4));
+      axil_read(word, 1);
+    end
+
+    for (int word = 0; word < 64; word++) begin
+      axil_read(word, 0);
+    end
+    check_outputs("at the end");
+
+    $display("writes: %0d RW, %0d RO, %0d unmapped; reads: %0d RW, %0d RO, %0d unmapped",
+             writes[RW], writes[RO], writes[UNMAPPED], reads[RW], reads[RO], reads[UNMAPPED]);
+    $display("cycles waited on ready: %0d for B, %0d for R", waited_b, waited_r);
+    if (writes[UNMAPPED] == 0 || reads[UNMAPPED] == 0 || writes[RO] == 0) begin
+      fail("an address class was not accessed");
+    end
+    if (failures == 0) begin
+      $display("BENCH PASS");
+    end else begin
+      $display("BENCH FAIL: %0d failures", failures);
+    end
+    $finish;
+  end
+
+  initial begin
+    #200000;
+    $display("BENCH FAIL: time-out");
+    $finish;
+  end
+
+endmodule
