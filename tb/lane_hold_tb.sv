// -----------------------------------------------------------------------------
// lane_hold_tb.sv
// Lane disabled while its fills are in flight
// -----------------------------------------------------------------------------

module fbuf_lane_hold_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int          LANES             = 8;
  localparam int          LANE_CYCLES       = 4000;
  localparam int          MESSAGE_LIMIT     = 12;
  localparam logic [63:0] NULL_EDGE         = 64'hFFFF_FFFE_0000_0000;

  localparam logic [7:0]  REG_LANE_ENABLE   = 8'h00;
  localparam logic [7:0]  REG_BLOCK_INFO    = 8'h04;
  localparam logic [7:0]  REG_TAGS_IN_USE   = 8'h08;
  localparam logic [7:0]  REG_ZERO_DEGREE   = 8'h0C;
  localparam logic [7:0]  REG_DROPPED_BEATS = 8'h10;
  localparam logic [7:0]  REG_ERROR_LINES   = 8'h40;
  localparam logic [7:0]  REG_WINDOW_MISSES = 8'h60;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic                    clk            = 1'b0;
  logic                    axil_clk       = 1'b0;
  logic                    rst_n          = 1'b0;
  logic                    axil_rst_n     = 1'b0;
  logic                    scan_en        = 1'b0;
  logic                    test_mode      = 1'b0;
  logic [15:0]             scan_in        = '0;
  wire  [15:0]             scan_out;

  logic                    fr_valid       = 1'b0;
  wire                     fr_ready;
  logic [30:0]             fr_vertex      = '0;
  logic [39:0]             fr_offset      = '0;
  logic [20:0]             fr_degree      = '0;

  wire                     m_axi_arvalid;
  logic                    m_axi_arready  = 1'b0;
  wire  [7:0]              m_axi_arid;
  wire  [42:0]             m_axi_araddr;
  wire  [7:0]              m_axi_arlen;
  wire  [2:0]              m_axi_arsize;
  wire  [1:0]              m_axi_arburst;
  logic                    m_axi_rvalid   = 1'b0;
  wire                     m_axi_rready;
  logic [7:0]              m_axi_rid      = '0;
  logic [511:0]            m_axi_rdata    = '0;
  logic [1:0]              m_axi_rresp    = '0;
  logic                    m_axi_rlast    = 1'b1;

  logic [LANES-1:0]        lane_rd_valid     = '0;
  wire  [LANES-1:0]        lane_rd_ready;
  logic [11*LANES-1:0]     lane_rd_offset    = '0;
  wire  [LANES-1:0]        lane_rdata_valid;
  wire  [64*LANES-1:0]     lane_rdata;
  logic [LANES-1:0]        lane_shrink_valid = '0;
  wire  [LANES-1:0]        lane_shrink_ready;
  logic [9*LANES-1:0]      lane_shrink_lines = '0;
  wire  [9*LANES-1:0]      lane_visible_lines;
  wire  [LANES-1:0]        lane_list_valid;
  logic [LANES-1:0]        lane_list_ready   = '0;
  wire  [31*LANES-1:0]     lane_list_vertex;
  wire  [3*LANES-1:0]      lane_list_slot;

  logic                    s_axil_awvalid = 1'b0;
  wire                     s_axil_awready;
  logic [7:0]              s_axil_awaddr  = '0;
  logic                    s_axil_wvalid  = 1'b0;
  wire                     s_axil_wready;
  logic [31:0]             s_axil_wdata   = '0;
  logic [3:0]              s_axil_wstrb   = '0;
  wire                     s_axil_bvalid;
  logic                    s_axil_bready  = 1'b0;
  wire  [1:0]              s_axil_bresp;
  logic                    s_axil_arvalid = 1'b0;
  wire                     s_axil_arready;
  logic [7:0]              s_axil_araddr  = '0;
  wire                     s_axil_rvalid;
  logic                    s_axil_rready  = 1'b0;
  wire  [31:0]             s_axil_rdata;
  wire  [1:0]              s_axil_rresp;

  tempest_fbuf dut (
    .clk                (clk),
    .axil_clk           (axil_clk),
    .rst_n              (rst_n),
    .axil_rst_n         (axil_rst_n),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .fr_valid           (fr_valid),
    .fr_ready           (fr_ready),
    .fr_vertex          (fr_vertex),
    .fr_offset          (fr_offset),
    .fr_degree          (fr_degree),
    .m_axi_arvalid      (m_axi_arvalid),
    .m_axi_arready      (m_axi_arready),
    .m_axi_arid         (m_axi_arid),
    .m_axi_araddr       (m_axi_araddr),
    .m_axi_arlen        (m_axi_arlen),
    .m_axi_arsize       (m_axi_arsize),
    .m_axi_arburst      (m_axi_arburst),
    .m_axi_rvalid       (m_axi_rvalid),
    .m_axi_rready       (m_axi_rready),
    .m_axi_rid          (m_axi_rid),
    .m_axi_rdata        (m_axi_rdata),
    .m_axi_rresp        (m_axi_rresp),
    .m_axi_rlast        (m_axi_rlast),
    .lane_rd_valid      (lane_rd_valid),
    .lane_rd_ready      (lane_rd_ready),
    .lane_rd_offset     (lane_rd_offset),
    .lane_rdata_valid   (lane_rdata_valid),
    .lane_rdata         (lane_rdata),
    .lane_shrink_valid  (lane_shrink_valid),
    .lane_shrink_ready  (lane_shrink_ready),
    .lane_shrink_lines  (lane_shrink_lines),
    .lane_visible_lines (lane_visible_lines),
    .lane_list_valid    (lane_list_valid),
    .lane_list_ready    (lane_list_ready),
    .lane_list_vertex   (lane_list_vertex),
    .lane_list_slot     (lane_list_slot),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp)
  );

  // ---------------------------------------------------------------------------
  // Run options and clocks
  // ---------------------------------------------------------------------------

  logic [LANES-1:0] lane_mask = '1;
  int               lane      = 0;
  int               seed      = 1;
  longint           watchdog  = 1000 + LANES * LANE_CYCLES;
  real              period_ns = 0.709;
  realtime          high_time = 0.354;
  realtime          low_time  = 0.355;
  longint           cycle     = 0;

  initial begin
    void'($value$plusargs("lanes=%h", lane_mask));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    high_time = real'(int'(period_ns * 500.0)) / 1000.0;
    low_time  = period_ns - high_time;
  end

  // axil_clk toggles on every rising edge of clk, so its rising edges fall
  // in the same time step as every other clk rising edge.
  initial begin
    #(2.0);
    forever begin
      clk      = 1'b1;
      axil_clk = ~axil_clk;
      #(high_time);
      clk      = 1'b0;
      #(low_time);
    end
  end

  always @(posedge clk) begin
    cycle = cycle + 1;
    if (cycle == watchdog) begin
      $display("BENCH FAIL watchdog at cycle %0d, lane %0d", cycle, lane);
      $finish;
    end
  end

  // ---------------------------------------------------------------------------
  // Failure report
  // ---------------------------------------------------------------------------

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= MESSAGE_LIMIT) $display("error at cycle %0d: %s", cycle, message);
    if (errors == MESSAGE_LIMIT + 1) $display("further errors not shown");
  endfunction

  task automatic finish_run();
    if (errors == 0) begin
      $display("lanes %h seed %0d: %0d cycles", lane_mask, seed, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors on lane %0d", errors, lane);
    end
    $finish;

    // Hold the calling process, which would otherwise run on to the end of
    // the time step and print after the verdict.
    forever @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // Pseudo-random order
  // ---------------------------------------------------------------------------

  logic [31:0] random_state = 32'h1;

  function automatic int random_below(int bound);
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return int'(random_state[31:8] % 24'(bound));
  endfunction

  // ---------------------------------------------------------------------------
  // Edge records
  // ---------------------------------------------------------------------------

  // The weight is the low word of the edge offset, so a record at a wrong
  // place is seen, and the end flag in memory is noise that the block must
  // clear. Neighbor bit 30 is 0 to keep clear of the null edge's ID.
  function automatic logic [63:0] memory_record(longint unsigned edge_offset);
    logic [63:0] mixed;
    mixed = edge_offset * 64'h9E37_79B9_7F4A_7C15;
    mixed = mixed ^ (mixed >> 29);
    return {1'b0, mixed[63:34], mixed[20], edge_offset[31:0] ^ 32'hC3A5_0000};
  endfunction

  function automatic logic [511:0] memory_line(longint unsigned line);
    logic [511:0] data;
    for (int i = 0; i < 8; i++) data[64*i +: 64] = memory_record(line * 8 + longint'(i));
    return data;
  endfunction

  // ---------------------------------------------------------------------------
  // Lane port views
  // ---------------------------------------------------------------------------

  function automatic int visible_lines(int which);
    return int'(lane_visible_lines[9*which +: 9]);
  endfunction

  task automatic next(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // AXI4 read slave
  // ---------------------------------------------------------------------------

  typedef struct {
    logic [7:0]      id;
    longint unsigned line;
  } read_t;

  bit               memory_hold   = 1'b1;
  read_t            memory_pending[$];
  longint unsigned  requested_lines[$];
  bit               tag_busy[256] = '{default: 1'b0};

  // Inputs change at the falling edge of clk, so a handshake seen there
  // completes at the next rising edge.
  always @(negedge clk) begin
    read_t beat;
    int    pick;

    m_axi_arready = rst_n;
    m_axi_rvalid  = 1'b0;

    if (rst_n && m_axi_arvalid === 1'b1) begin
      if (m_axi_arlen !== 8'd0 || m_axi_arsize !== 3'd6 || m_axi_arburst !== 2'd1)
        fail($sformatf("AR fields len %0d size %0d burst %0d", m_axi_arlen, m_axi_arsize, m_axi_arburst));
      if (m_axi_araddr[5:0] !== 6'd0) fail($sformatf("AR address %h is not line-aligned", m_axi_araddr));
      if (tag_busy[m_axi_arid]) fail($sformatf("tag %0d requested while outstanding", m_axi_arid));
      tag_busy[m_axi_arid] = 1'b1;
      beat.id   = m_axi_arid;
      beat.line = longint'(m_axi_araddr >> 6);
      memory_pending.push_back(beat);
      requested_lines.push_back(beat.line);
    end

    if (rst_n && !memory_hold && memory_pending.size() > 0 && random_below(4) != 0) begin
      pick = random_below(memory_pending.size());
      beat = memory_pending[pick];
      memory_pending.delete(pick);
      if (m_axi_rready !== 1'b1) fail("m_axi_rready low out of reset");
      tag_busy[beat.id] = 1'b0;
      m_axi_rvalid      = 1'b1;
      m_axi_rid         = beat.id;
      m_axi_rdata       = memory_line(beat.line);
      m_axi_rresp       = 2'b00;
    end
  end

  // ---------------------------------------------------------------------------
  // Lane monitor
  // ---------------------------------------------------------------------------

  bit               monitor_on    = 1'b0;
  bit               list_expected = 1'b0;
  logic [63:0]      expected_edges[$];
  int               expected_offsets[$];

  always @(negedge clk) begin
    if (monitor_on) begin
      for (int l = 0; l < LANES; l++) begin
        if (l == lane) continue;
        if (lane_rdata_valid[l] !== 1'b0) fail($sformatf("read data on idle lane %0d", l));
        if (lane_list_valid[l] !== 1'b0) fail($sformatf("list entry on lane %0d", l));
        if (visible_lines(l) != 0) fail($sformatf("%0d visible lines on lane %0d", visible_lines(l), l));
      end

      if (lane_list_valid[lane] === 1'b1 && !list_expected)
        fail($sformatf("lane %0d shows a list entry after its only one was popped", lane));

      if (lane_rdata_valid[lane] === 1'b1) begin
        if (expected_edges.size() == 0) begin
          fail($sformatf("lane %0d returned an edge with no read in flight", lane));
        end else begin
          logic [63:0] want;
          int          offset;
          want   = expected_edges.pop_front();
          offset = expected_offsets.pop_front();
          if (lane_rdata[64*lane +: 64] !== want)
            fail($sformatf("lane %0d read at offset %0d: %h, expected %h", lane, offset,
                           lane_rdata[64*lane +: 64], want));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------------------

  // Inputs change at a falling clk edge while axil_clk is low, half a clk
  // period before the axil_clk rising edge that samples them.
  task automatic axil_next();
    do @(negedge clk); while (axil_clk !== 1'b0);
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data);
    bit address_done;
    bit data_done;
    bit address_seen;
    bit data_seen;
    int waited;

    axil_next();
    s_axil_awvalid = 1'b1;
    s_axil_awaddr  = address;
    s_axil_wvalid  = 1'b1;
    s_axil_wdata   = data;
    s_axil_wstrb   = 4'hF;
    s_axil_bready  = 1'b1;
    address_done   = 1'b0;
    data_done      = 1'b0;
    waited         = 0;

    while (!(address_done && data_done)) begin
      address_seen = s_axil_awvalid && s_axil_awready === 1'b1;
      data_seen    = s_axil_wvalid && s_axil_wready === 1'b1;
      axil_next();
      if (address_seen) begin
        s_axil_awvalid = 1'b0;
        address_done   = 1'b1;
      end
      if (data_seen) begin
        s_axil_wvalid = 1'b0;
        data_done     = 1'b1;
      end
      if (++waited > 64) begin
        fail($sformatf("write to %h not taken", address));
        finish_run();
      end
    end

    while (s_axil_bvalid !== 1'b1) begin
      axil_next();
      if (++waited > 64) begin
        fail($sformatf("no write response for %h", address));
        finish_run();
      end
    end
    if (s_axil_bresp !== 2'b00) fail($sformatf("BRESP %b for a write to %h", s_axil_bresp, address));
    axil_next();
    s_axil_bready = 1'b0;
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    int waited;

    axil_next();
    s_axil_arvalid = 1'b1;
    s_axil_araddr  = address;
    s_axil_rready  = 1'b1;
    waited         = 0;

    while (s_axil_arready !== 1'b1) begin
      axil_next();
      if (++waited > 64) begin
        fail($sformatf("read of %h not taken", address));
        finish_run();
      end
    end
    axil_next();
    s_axil_arvalid = 1'b0;

    while (s_axil_rvalid !== 1'b1) begin
      axil_next();
      if (++waited > 64) begin
        fail($sformatf("no read data for %h", address));
        finish_run();
      end
    end
    data = s_axil_rdata;
    if (s_axil_rresp !== 2'b00) fail($sformatf("RRESP %b for a read of %h", s_axil_rresp, address));
    axil_next();
    s_axil_rready = 1'b0;
  endtask

  task automatic check_register(logic [7:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) fail($sformatf("%s reads %0d, expected %0d", name, value, expected));
  endtask

  // ---------------------------------------------------------------------------
  // Frontier, list, read and shrink ports
  // ---------------------------------------------------------------------------

  task automatic send_descriptor(logic [30:0] vertex, logic [39:0] offset, logic [20:0] degree);
    int waited;
    next();
    fr_valid  = 1'b1;
    fr_vertex = vertex;
    fr_offset = offset;
    fr_degree = degree;
    waited    = 0;
    while (fr_ready !== 1'b1) begin
      next();
      if (++waited > 100) begin
        fail("descriptor not taken");
        finish_run();
      end
    end
    next();
    fr_valid  = 1'b0;
    fr_vertex = '1;
    fr_offset = '1;
    fr_degree = '1;
  endtask

  task automatic pop_list_entry(logic [30:0] vertex, logic [2:0] slot);
    int waited;
    waited = 0;
    while (lane_list_valid[lane] !== 1'b1) begin
      next();
      if (++waited > 100) begin
        fail($sformatf("no list entry on lane %0d", lane));
        return;
      end
    end
    if (lane_list_vertex[31*lane +: 31] !== vertex || lane_list_slot[3*lane +: 3] !== slot)
      fail($sformatf("list entry vertex %h slot %0d, expected %h slot %0d", lane_list_vertex[31*lane +: 31],
                     lane_list_slot[3*lane +: 3], vertex, slot));
    lane_list_ready[lane] = 1'b1;
    next();
    lane_list_ready[lane] = 1'b0;
    list_expected         = 1'b0;
  endtask

  task automatic read_edge(int offset, logic [63:0] expected);
    int waited;
    lane_rd_valid[lane]            = 1'b1;
    lane_rd_offset[11*lane +: 11]  = 11'(offset);
    waited                         = 0;
    while (lane_rd_ready[lane] !== 1'b1) begin
      next();
      if (++waited > 50) begin
        fail($sformatf("read at offset %0d not taken on lane %0d", offset, lane));
        finish_run();
      end
    end
    expected_edges.push_back(expected);
    expected_offsets.push_back(offset);
    next();
    lane_rd_valid[lane] = 1'b0;
  endtask

  task automatic shrink(int lines);
    int waited;
    lane_shrink_valid[lane]          = 1'b1;
    lane_shrink_lines[9*lane +: 9]   = 9'(lines);
    waited                           = 0;
    while (lane_shrink_ready[lane] !== 1'b1) begin
      next();
      if (++waited > 50) begin
        fail($sformatf("shrink not taken on lane %0d", lane));
        finish_run();
      end
    end
    next();
    lane_shrink_valid[lane] = 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // One list through a disabled lane
  // ---------------------------------------------------------------------------

  typedef struct {
    int              lines;
    int              first_slot;
    int              last_slot;
    longint unsigned first_line;
    logic [30:0]     vertex;
    int              first_shrink;
    int              last_shrink;
  } list_t;

  int window_misses = 0;

  task automatic run_list(list_t list);
    longint unsigned offset;
    longint unsigned last_edge;
    int              degree;
    int              waited;
    int              shrunk;

    offset    = list.first_line * 8 + longint'(list.first_slot);
    degree    = list.lines * 8 - list.first_slot - (7 - list.last_slot);
    last_edge = offset + longint'(degree) - 1;
    $display("cycle %0d: lane %0d, list of %0d lines, offset %h, degree %0d", cycle, lane, list.lines, offset,
             degree);

    // list sent with responses held
    memory_hold = 1'b1;
    requested_lines.delete();
    write_register(REG_LANE_ENABLE, 32'(1) << lane);
    list_expected = 1'b1;
    send_descriptor(list.vertex, 40'(offset), 21'(degree));
    pop_list_entry(list.vertex, 3'(list.first_slot));

    // every line requested, none filled
    waited = 0;
    while (requested_lines.size() < list.lines) begin
      next();
      if (++waited > 200) break;
    end
    next(8);
    if (requested_lines.size() != list.lines)
      fail($sformatf("%0d line requests for a list of %0d lines", requested_lines.size(), list.lines));
    foreach (requested_lines[i])
      if (requested_lines[i] != list.first_line + longint'(i))
        fail($sformatf("line request %0d for line %h, expected %h", i, requested_lines[i],
                       list.first_line + longint'(i)));
    check_register(REG_TAGS_IN_USE, 32'(list.lines), "TAGS_IN_USE with every fill held");
    if (visible_lines(lane) != 0) fail($sformatf("%0d lines visible before any fill", visible_lines(lane)));

    // lane disabled, then the fills released
    write_register(REG_LANE_ENABLE, 32'h0);
    next(40);
    memory_hold = 1'b0;
    waited = 0;
    while (memory_pending.size() > 0) begin
      next();
      if (++waited > 400) begin
        fail("responses not all given");
        break;
      end
    end
    next(20);

    // A disabled lane still makes its assigned list visible in full.
    waited = 0;
    while (visible_lines(lane) != list.lines && waited < 40) begin
      next();
      waited++;
    end
    if (visible_lines(lane) != list.lines)
      fail($sformatf("disabled lane %0d shows %0d of %0d lines after every fill", lane, visible_lines(lane),
                     list.lines));
    check_register(REG_TAGS_IN_USE, 32'h0, "TAGS_IN_USE after every fill");

    // lane enabled again, whole window read
    write_register(REG_LANE_ENABLE, 32'(1) << lane);
    next(10);
    if (visible_lines(lane) != list.lines)
      fail($sformatf("lane %0d shows %0d of %0d lines after enable", lane, visible_lines(lane), list.lines));
    for (int o = 0; o < 8 * list.lines; o++) begin
      longint unsigned edge_offset;
      logic [63:0]     record;
      edge_offset = list.first_line * 8 + longint'(o);
      record      = NULL_EDGE;
      if (edge_offset >= offset && edge_offset <= last_edge) begin
        record     = memory_record(edge_offset);
        record[32] = edge_offset == last_edge;
      end
      read_edge(o, record);
    end
    read_edge(8 * list.lines, NULL_EDGE);
    window_misses++;

    waited = 0;
    while (expected_edges.size() > 0) begin
      next();
      if (++waited > 50) begin
        fail($sformatf("%0d reads of lane %0d never returned", expected_edges.size(), lane));
        expected_edges.delete();
        expected_offsets.delete();
      end
    end

    // lines released and the block drained
    shrunk = 0;
    if (list.first_shrink > 0) begin
      shrink(list.first_shrink);
      shrunk = list.first_shrink;
      next(3);
      if (visible_lines(lane) != list.lines - shrunk)
        fail($sformatf("%0d visible lines after a shrink of %0d, expected %0d", visible_lines(lane), shrunk,
                       list.lines - shrunk));
    end
    shrink(list.last_shrink);
    next(3);
    if (visible_lines(lane) != 0) fail($sformatf("%0d visible lines after the last shrink", visible_lines(lane)));

    next(10);
    check_register(REG_TAGS_IN_USE, 32'h0, "TAGS_IN_USE after the shrink");
    check_register(REG_WINDOW_MISSES + 8'(4 * lane), 32'(window_misses), "WINDOW_MISSES");
    check_register(REG_ERROR_LINES + 8'(4 * lane), 32'h0, "ERROR_LINES");
    check_register(REG_DROPPED_BEATS, 32'h0, "DROPPED_BEATS");
    if (requested_lines.size() != list.lines) fail("line requests after the list was filled");
    if (errors > 0) finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  list_t lists[5];

  initial begin
    #(0.1);
    random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
    watchdog     = 1000 + longint'($countones(lane_mask)) * LANE_CYCLES;
    if (lane_mask == '0) begin
      fail("no lane selected");
      finish_run();
    end

    // A list of 16 lines leaves exactly 16 lines allocated from its last
    // request to its shrink. The 32-line list ends at the top of the edge
    // offset range, and the last list starts 80 slots into the ring. A last
    // shrink of 256 lines is clamped to the window.
    lists[0] = '{16, 0, 7, 64'h0000_0000_0123_4560, 31'h2468_1357, 0, 16};
    lists[1] = '{15, 3, 5, 64'h0000_0000_0ABC_0000, 31'h0000_0001, 0, 15};
    lists[2] = '{17, 7, 0, 64'h0000_0000_0042_1000, 31'h5555_2AAA, 4, 13};
    lists[3] = '{32, 1, 6, 64'h0000_001F_FFFF_FFE0, 31'h7FFF_FFFE, 5, 256};
    lists[4] = '{16, 5, 2, 64'h0000_0000_0000_0010, 31'h1234_5678, 9, 256};

    // resets held for 16 clk cycles
    wait (cycle == 16);
    next();
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;
    next(12);
    if (fr_ready !== 1'b1) fail("fr_ready low after reset");
    check_register(REG_BLOCK_INFO, 32'(LANES), "BLOCK_INFO");
    check_register(REG_TAGS_IN_USE, 32'h0, "TAGS_IN_USE after reset");
    monitor_on = 1'b1;

    // each selected lane alone, in turn
    for (int l = 0; l < LANES; l++) begin
      if (!lane_mask[l]) continue;
      lane          = l;
      window_misses = 0;
      foreach (lists[i]) run_list(lists[i]);
      write_register(REG_LANE_ENABLE, 32'h0);
    end

    check_register(REG_ZERO_DEGREE, 32'h0, "ZERO_DEGREE");
    finish_run();
  end

endmodule
