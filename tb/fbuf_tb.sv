// -----------------------------------------------------------------------------
// fbuf_tb.sv
// Self-checking top-level testbench of Tempest-FBUF
// -----------------------------------------------------------------------------

module fbuf_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import fbuf_ref_pkg::*;

  // ---------------------------------------------------------------------------
  // Reset timing in clk cycles
  // ---------------------------------------------------------------------------

  localparam int CORE_RESET_MIN   = 8;
  localparam int AXIL_RESET_MIN   = 8;
  localparam int CORE_RESET_ENTRY = 5;
  localparam int AXIL_REFUSE_ENTRY = 7;
  localparam int AXIL_RESET_ENTRY = 8;
  localparam int RESET_EXIT_QUIET = 2;
  localparam int RESET_EXIT_LIMIT = 10;

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic                    clk = 0;
  logic                    axil_clk = 0;
  logic                    rst_n = 0;
  logic                    axil_rst_n = 0;
  logic                    scan_en = 0;
  logic                    test_mode = 0;
  logic [15:0]             scan_in = '0;
  wire  [15:0]             scan_out;

  logic                    fr_valid = 0;
  wire                     fr_ready;
  logic [30:0]             fr_vertex = '0;
  logic [39:0]             fr_offset = '0;
  logic [20:0]             fr_degree = '0;

  wire                     m_axi_arvalid;
  logic                    m_axi_arready = 0;
  wire  [7:0]              m_axi_arid;
  wire  [42:0]             m_axi_araddr;
  wire  [7:0]              m_axi_arlen;
  wire  [2:0]              m_axi_arsize;
  wire  [1:0]              m_axi_arburst;
  logic                    m_axi_rvalid = 0;
  wire                     m_axi_rready;
  logic [7:0]              m_axi_rid = '0;
  logic [511:0]            m_axi_rdata = '0;
  logic [1:0]              m_axi_rresp = '0;
  logic                    m_axi_rlast = 1;

  logic [LANES-1:0]        lane_rd_valid = '0;
  wire  [LANES-1:0]        lane_rd_ready;
  logic [11*LANES-1:0]     lane_rd_offset = '0;
  wire  [LANES-1:0]        lane_rdata_valid;
  wire  [64*LANES-1:0]     lane_rdata;
  logic [LANES-1:0]        lane_shrink_valid = '0;
  wire  [LANES-1:0]        lane_shrink_ready;
  logic [9*LANES-1:0]      lane_shrink_lines = '0;
  wire  [9*LANES-1:0]      lane_visible_lines;
  wire  [LANES-1:0]        lane_list_valid;
  logic [LANES-1:0]        lane_list_ready = '0;
  wire  [31*LANES-1:0]     lane_list_vertex;
  wire  [3*LANES-1:0]      lane_list_slot;

  logic                    s_axil_awvalid = 0;
  wire                     s_axil_awready;
  logic [7:0]              s_axil_awaddr = '0;
  logic                    s_axil_wvalid = 0;
  wire                     s_axil_wready;
  logic [31:0]             s_axil_wdata = '0;
  logic [3:0]              s_axil_wstrb = '0;
  wire                     s_axil_bvalid;
  logic                    s_axil_bready = 0;
  wire  [1:0]              s_axil_bresp;
  logic                    s_axil_arvalid = 0;
  wire                     s_axil_arready;
  logic [7:0]              s_axil_araddr = '0;
  wire                     s_axil_rvalid;
  logic                    s_axil_rready = 0;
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
  // Run setup
  // ---------------------------------------------------------------------------

  string       test_name;
  int          seed;
  real         period_ns;
  realtime     clock_high;
  realtime     clock_low;
  fbuf_ref     model;
  fbuf_random  rng;
  longint      cycle = 0;
  int          vertex_count = 0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.709;
    clock_high = $floor(period_ns * 500.0) / 1000.0;
    clock_low = period_ns - clock_high;
    rng = new(longint'(seed) * 1000 + test_name.len());
    model = new(rng.next());
  end

  // Both clocks change in one process, so that axil_clk rises in the same
  // time step as every other rising edge of clk.
  initial begin
    #(1.0);
    forever begin
      clk = 1;
      axil_clk = ~axil_clk;
      #(clock_high);
      clk = 0;
      #(clock_low);
    end
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  longint watchdog_cycles = 40000;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) begin
      $display("BENCH FAIL watchdog: test %s still running at cycle %0d", test_name, cycle);
      $fatal(1, "watchdog");
    end
  end

  // ---------------------------------------------------------------------------
  // Reset state
  // ---------------------------------------------------------------------------

  int      core_reset_left = 0;
  int      axil_reset_left = 0;
  longint  core_fall = -100;
  longint  core_rise = 0;
  longint  axil_fall = -100;
  longint  axil_rise = 0;
  bit      offer_in_reset = 0;
  longint  core_first_ready = -1;
  longint  axil_first_ready = -1;
  int      axil_steps_since_rise = 0;
  bit      offer_after_reset = 0;

  // In test mode the reset pins drive the reset pipeline directly, past the
  // two synchronizer flops.
  function automatic int core_reset_entry();
    return test_mode ? CORE_RESET_ENTRY - 2 : CORE_RESET_ENTRY;
  endfunction

  function automatic int exit_quiet();
    return test_mode ? 0 : RESET_EXIT_QUIET;
  endfunction

  function automatic bit core_in_reset_window();
    if (!rst_n) return cycle >= core_fall + core_reset_entry();
    return cycle <= core_rise + exit_quiet();
  endfunction

  function automatic bit axil_refusing_window();
    if (!rst_n && cycle >= core_fall + AXIL_REFUSE_ENTRY) return 1;
    if (rst_n && cycle <= core_rise + exit_quiet() && core_rise - core_fall >= AXIL_REFUSE_ENTRY) return 1;
    if (!axil_rst_n && cycle >= axil_fall + AXIL_RESET_ENTRY) return 1;
    if (axil_rst_n && cycle <= axil_rise + 2 * exit_quiet() && axil_rise - axil_fall >= AXIL_RESET_ENTRY)
      return 1;
    return 0;
  endfunction

  function automatic bit core_live();
    return rst_n && cycle > core_rise + exit_quiet();
  endfunction

  function automatic bit axil_live();
    return axil_rst_n && cycle > axil_rise + 2 * exit_quiet();
  endfunction

  // ---------------------------------------------------------------------------
  // Memory slave state
  // ---------------------------------------------------------------------------

  typedef struct {
    int     id;
    longint line;
    longint due;
  } memory_read_t;

  memory_read_t memory_pending[$];
  int      memory_latency_min = 8;
  int      memory_latency_max = 40;
  int      memory_arready_percent = 100;
  int      memory_rvalid_percent = 100;
  int      memory_order = 0;
  bit      memory_hold = 0;
  longint  memory_release_low = -1;
  longint  memory_release_high = -1;
  int      memory_stray_left = 0;
  int      memory_stray_gap = 1;
  bit      stray_first = 0;
  int      stray_ids[$];
  bit      beat_valid = 0;
  bit      beat_stray = 0;
  int      beat_id = 0;
  longint  beat_line = 0;
  logic [1:0] beat_response = 0;
  longint  r_transfers = 0;
  longint  last_r_transfer = -1;
  int      last_r_id = 0;
  longint  ar_transfers = 0;
  longint  last_ar_transfer = 0;
  logic [7:0]  ar_held_id;
  logic [42:0] ar_held_address;
  bit      ar_held = 0;

  // ---------------------------------------------------------------------------
  // Frontier driver state
  // ---------------------------------------------------------------------------

  descriptor_t frontier_queue[$];
  int      frontier_valid_percent = 100;
  int      frontier_drop_percent = 0;
  longint  frontier_transfers = 0;

  // ---------------------------------------------------------------------------
  // Edge processor state
  // ---------------------------------------------------------------------------

  localparam int MODE_IDLE   = 0;
  localparam int MODE_STREAM = 1;
  localparam int MODE_RANDOM = 2;
  localparam int MODE_SINGLE = 3;

  int          processor_mode[LANES];
  int          processor_pop_ahead[LANES];
  int          processor_read_percent[LANES];
  int          processor_shrink_policy[LANES];
  bit          processor_read_nulls[LANES];
  bit          processor_shrink_hold[LANES];
  lane_list_t  work[LANES][$];
  longint      position_line[LANES];
  int          position_slot[LANES];
  bit          position_valid[LANES];
  int          single_waiting[LANES];
  longint      reads_transferred[LANES];
  longint      edges_returned[LANES];
  longint      rate_count[LANES];
  longint      wait_ready[LANES];
  longint      wait_window[LANES];
  longint      wait_list[LANES];
  bit          rate_on = 0;
  longint      rate_start = 0;
  longint      rate_stop = 0;
  int          shrink_pending_lines[LANES];
  bit          shrink_pending[LANES];
  longint      read_latency_max = 0;
  longint      read_latency_samples = 0;
  longint      read_issue_cycle[LANES][$];
  bit          list_seen_valid[LANES];
  logic [30:0] list_seen_vertex[LANES];
  logic [2:0]  list_seen_slot[LANES];
  int          visible_now[LANES];
  int          visible_prev[LANES];

  // ---------------------------------------------------------------------------
  // Register master state
  // ---------------------------------------------------------------------------

  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          order;
    int          number;
  } axil_request_t;

  typedef struct {
    bit          done;
    bit          abandoned;
    logic [31:0] data;
    logic [1:0]  response;
    longint      address_cycle;
    longint      data_cycle;
  } axil_result_t;

  axil_request_t axil_write_queue[$];
  axil_request_t axil_read_queue[$];
  axil_result_t  axil_results[int];
  int            axil_numbers = 0;
  int            axil_bready_percent = 100;
  int            axil_rready_percent = 100;
  bit            write_busy = 0;
  bit            write_address_done = 0;
  bit            write_data_done = 0;
  int            write_gap = 0;
  axil_request_t write_now;
  longint        write_address_cycle;
  bit            read_busy = 0;
  bit            read_address_done = 0;
  axil_request_t read_now;
  longint        read_address_cycle;
  bit            axil_bvalid_seen = 0;
  bit            axil_rvalid_seen = 0;
  logic [31:0]   axil_rdata_seen;

  // ---------------------------------------------------------------------------
  // Failure report
  // ---------------------------------------------------------------------------

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  function automatic logic [63:0] lane_edge(int lane);
    return lane_rdata[64*lane +: 64];
  endfunction

  function automatic int lane_visible(int lane);
    return int'(lane_visible_lines[9*lane +: 9]);
  endfunction

  // ---------------------------------------------------------------------------
  // Output checks around resets
  // ---------------------------------------------------------------------------

  function automatic void check_reset_outputs();
    if (core_in_reset_window()) begin
      if (fr_ready !== 1'b0) fail("fr_ready high while the core is in reset");
      if (m_axi_arvalid !== 1'b0) fail("m_axi_arvalid high while the core is in reset");
      if (m_axi_rready !== 1'b0) fail("m_axi_rready high while the core is in reset");
      if (lane_rd_ready !== '0) fail($sformatf("lane_rd_ready %b while the core is in reset", lane_rd_ready));
      if (lane_shrink_ready !== '0) fail($sformatf("lane_shrink_ready %b while the core is in reset", lane_shrink_ready));
      if (lane_list_valid !== '0) fail($sformatf("lane_list_valid %b while the core is in reset", lane_list_valid));
      if (lane_rdata_valid !== '0) fail($sformatf("lane_rdata_valid %b while the core is in reset", lane_rdata_valid));
      if (lane_visible_lines !== '0) fail("lane_visible_lines not 0 while the core is in reset");
    end
    if (axil_refusing_window()) begin
      if (s_axil_awready !== 1'b0) fail("s_axil_awready high during a reset");
      if (s_axil_wready !== 1'b0) fail("s_axil_wready high during a reset");
      if (s_axil_arready !== 1'b0) fail("s_axil_arready high during a reset");
    end
    if (!axil_rst_n && cycle >= axil_fall + AXIL_RESET_ENTRY) begin
      if (s_axil_bvalid !== 1'b0) fail("s_axil_bvalid high while the register block is in reset");
      if (s_axil_rvalid !== 1'b0) fail("s_axil_rvalid high while the register block is in reset");
    end
  endfunction

  // Two-state simulators see no X, so this matters in four-state runs only.
  function automatic void check_known_outputs();
    if (core_live()) begin
      if ($isunknown({fr_ready, m_axi_arvalid, m_axi_rready, lane_rd_ready, lane_shrink_ready,
                      lane_rdata_valid, lane_list_valid, lane_visible_lines}))
        fail($sformatf("unknown control output of the core: fr_ready %b arvalid %b rready %b rd_ready %b shrink_ready %b rdata_valid %b list_valid %b visible %h",
                       fr_ready, m_axi_arvalid, m_axi_rready, lane_rd_ready, lane_shrink_ready, lane_rdata_valid,
                       lane_list_valid, lane_visible_lines));
      if (m_axi_arvalid === 1'b1 && $isunknown({m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst}))
        fail("unknown read address payload");
      for (int l = 0; l < LANES; l++) begin
        if (lane_rdata_valid[l] === 1'b1 && $isunknown(lane_edge(l))) fail($sformatf("unknown lane_rdata on lane %0d", l));
        if (lane_list_valid[l] === 1'b1 && $isunknown({lane_list_vertex[31*l +: 31], lane_list_slot[3*l +: 3]}))
          fail($sformatf("unknown list entry on lane %0d", l));
      end
    end
    if (core_live() && axil_live()) begin
      if ($isunknown({s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_arready, s_axil_rvalid}))
        fail("unknown control output of the register port");
      if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp)) fail("unknown s_axil_bresp");
      if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rresp, s_axil_rdata})) fail("unknown s_axil_rdata");
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Memory slave
  // ---------------------------------------------------------------------------

  function automatic bit memory_releases(longint line);
    if (!memory_hold) return 1;
    return line >= memory_release_low && line <= memory_release_high;
  endfunction

  function automatic void memory_reset();
    memory_pending.delete();
    beat_valid = 0;
    m_axi_rvalid = 0;
    m_axi_arready = 0;
    ar_held = 0;
  endfunction

  function automatic void memory_present(int index);
    memory_read_t entry;
    entry = memory_pending[index];
    memory_pending.delete(index);
    beat_valid = 1;
    beat_stray = 0;
    beat_id = entry.id;
    beat_line = entry.line;
    if (model.line_in_error(entry.line)) beat_response = 2'(rng.range(1, 3));
    else beat_response = 2'b00;
  endfunction

  function automatic void memory_step();
    bit transfer;

    if (!rst_n) begin
      memory_reset();
      if (offer_after_reset) m_axi_arready = 1;
      return;
    end

    // read address channel
    if (ar_held && m_axi_arvalid === 1'b1 && (m_axi_arid !== ar_held_id || m_axi_araddr !== ar_held_address))
      fail("read address payload changed before its transfer");
    if (ar_held && m_axi_arvalid !== 1'b1 && core_live()) fail("m_axi_arvalid fell before its transfer");
    m_axi_arready = rng.chance(memory_arready_percent);
    transfer = m_axi_arvalid === 1'b1 && m_axi_arready && core_live();
    if (m_axi_arvalid === 1'b1 && !core_live()) m_axi_arready = 0;
    ar_held = m_axi_arvalid === 1'b1 && !transfer && core_live();
    ar_held_id = m_axi_arid;
    ar_held_address = m_axi_araddr;
    if (transfer) begin
      memory_read_t entry;
      model.ar_accept(int'(m_axi_arid), m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst);
      entry.id = int'(m_axi_arid);
      entry.line = longint'(m_axi_araddr >> 6);
      entry.due = cycle + rng.range(memory_latency_min, memory_latency_max);
      memory_pending.push_back(entry);
      ar_transfers++;
      last_ar_transfer = cycle;
    end

    // read data channel
    if (!beat_valid) begin
      int ready_count;
      int chosen;
      ready_count = 0;
      chosen = -1;
      foreach (memory_pending[i]) begin
        if (memory_pending[i].due <= cycle && memory_releases(memory_pending[i].line)) begin
          ready_count++;
          if ((memory_order == 1 || memory_order == 3) && chosen < 0) chosen = i;
          if (memory_order == 2) chosen = i;
          if (memory_order == 0 && rng.below(ready_count) == 0) chosen = i;
        end
      end
      if (stray_ids.size() > 0 && !stray_first) begin
        beat_valid = 1;
        beat_stray = 1;
        beat_id = stray_ids[0];
        beat_response = 2'(rng.below(4));
        if (!stray_allowed(beat_id)) beat_valid = 0;
        else void'(stray_ids.pop_front());
      end else if (stray_first) begin
        beat_valid = 1;
        beat_stray = 1;
        beat_id = rng.below(TAGS);
        beat_response = 2'(rng.below(4));
        if (!stray_allowed(beat_id)) beat_valid = 0;
      end else if (memory_stray_left > 0 && rng.chance(15)) begin
        int id;
        id = rng.below(TAGS);
        if (!stray_allowed(id)) id = -1;
        if (id >= 0) begin
          beat_valid = 1;
          beat_stray = 1;
          beat_id = id;
          beat_line = 0;
          beat_response = 2'(rng.below(4));
          memory_stray_left--;
        end
      end
      if (memory_order == 3 && chosen >= 0) begin
        int oldest;
        oldest = -1;
        foreach (memory_pending[i])
          if (memory_pending[i].due <= cycle && (oldest < 0 || memory_pending[i].due < memory_pending[oldest].due)) oldest = i;
        chosen = oldest;
        foreach (memory_pending[i]) if (memory_pending[i].line == memory_pending[oldest].line + 1) chosen = i;
      end
      if (!beat_valid && chosen >= 0 && rng.chance(memory_rvalid_percent)) memory_present(chosen);
      if (beat_valid) begin
        m_axi_rid = 8'(beat_id);
        m_axi_rresp = beat_response;
        if (beat_stray) m_axi_rdata = {rng.next(), rng.next(), rng.next(), rng.next(),
                                       rng.next(), rng.next(), rng.next(), rng.next()};
        else m_axi_rdata = memory_line(model.seed, longint'(beat_line));
      end
    end
    m_axi_rvalid = beat_valid;
    m_axi_rlast = 1;

    if (beat_valid && m_axi_rready === 1'b1) begin
      if (beat_stray) stray_first = 0;
      if (test_name == "latency" && !beat_stray && memory_pending.size() == 0 && cycle - last_r_transfer > 10)
        fill_watch_arm();
      model.r_accept(beat_id, beat_stray, beat_response);
      r_transfers++;
      last_r_transfer = cycle;
      last_r_id = beat_id;
      beat_valid = 0;
    end
    if (rst_n && cycle > core_rise + RESET_EXIT_LIMIT && m_axi_rready !== 1'b1) fail("m_axi_rready low out of reset");
    if (rst_n && core_first_ready < 0 && m_axi_rready === 1'b1) begin
      core_first_ready = cycle;
      $display("core ports first ready on the rising edge %0d after rst_n rose", cycle + 1 - core_rise);
    end
  endfunction

  // A beat for an ID that is outstanding, or that m_axi_arvalid shows now,
  // is a response by the interface rules, so only other IDs are stray.
  function automatic bit stray_allowed(int id);
    foreach (memory_pending[i]) if (memory_pending[i].id == id) return 0;
    if (m_axi_arvalid === 1'b1 && int'(m_axi_arid) == id) return 0;
    if (model.tag_busy[id]) return 0;
    if (cycle - model.tag_return_cycle[id] < memory_stray_gap) return 0;
    return 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Frontier driver
  // ---------------------------------------------------------------------------

  bit frontier_holding = 0;

  function automatic void frontier_step();
    if (!rst_n || frontier_queue.size() == 0) begin
      fr_valid = !rst_n && offer_in_reset;
      frontier_holding = 0;
      return;
    end
    if (!frontier_holding || rng.chance(frontier_drop_percent)) fr_valid = rng.chance(frontier_valid_percent);
    fr_vertex = frontier_queue[0].vertex;
    fr_offset = 40'(frontier_queue[0].offset);
    fr_degree = 21'(frontier_queue[0].degree);
    frontier_holding = fr_valid;
    if (fr_valid && fr_ready === 1'b1 && core_live()) begin
      model.frontier_accept(frontier_queue[0]);
      void'(frontier_queue.pop_front());
      frontier_transfers++;
      frontier_holding = 0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Edge processors
  // ---------------------------------------------------------------------------

  localparam int SHRINK_AT_ONCE     = 0;
  localparam int SHRINK_ONE_LINE    = 1;
  localparam int SHRINK_RANDOM      = 2;
  localparam int SHRINK_NEVER       = 3;
  localparam int SHRINK_NEXT_CYCLE  = 4;

  bit      probe_read[LANES];
  int      probe_read_offset[LANES];
  bit      probe_shrink[LANES];
  int      probe_shrink_lines[LANES];
  bit      line_done_now[LANES];
  longint  line_done_cycle[LANES];

  function automatic void processor_reset(int lane);
    work[lane].delete();
    position_valid[lane] = 0;
    list_seen_valid[lane] = 0;
    read_issue_cycle[lane].delete();
    line_done_cycle[lane] = -10;
  endfunction

  function automatic int line_last_slot(int lane, lane_list_t entry, longint line);
    if (processor_read_nulls[lane]) return 7;
    if (line == entry.first + entry.lines - 1) return entry.last_slot;
    return 7;
  endfunction

  function automatic int line_first_slot(int lane, lane_list_t entry, longint line);
    if (processor_read_nulls[lane]) return 0;
    if (line == entry.first) return entry.first_slot;
    return 0;
  endfunction

  // Stream position moved past shrunk lines and finished lists
  function automatic void position_settle(int lane);
    forever begin
      if (!position_valid[lane]) begin
        if (work[lane].size() == 0) return;
        position_line[lane] = work[lane][0].first;
        position_slot[lane] = line_first_slot(lane, work[lane][0], work[lane][0].first);
        position_valid[lane] = 1;
      end
      if (position_line[lane] < model.base[lane]) begin
        position_line[lane] = model.base[lane];
        position_slot[lane] = line_first_slot(lane, work[lane][0], position_line[lane]);
      end
      if (position_line[lane] >= work[lane][0].first + work[lane][0].lines) begin
        void'(work[lane].pop_front());
        position_valid[lane] = 0;
      end else begin
        return;
      end
    end
  endfunction

  function automatic void position_advance(int lane);
    lane_list_t entry;
    entry = work[lane][0];
    if (position_slot[lane] >= line_last_slot(lane, entry, position_line[lane])) begin
      position_line[lane]++;
      line_done_now[lane] = 1;
      line_done_cycle[lane] = cycle;
      if (position_line[lane] >= entry.first + entry.lines) begin
        void'(work[lane].pop_front());
        position_valid[lane] = 0;
      end else begin
        position_slot[lane] = line_first_slot(lane, entry, position_line[lane]);
      end
    end else begin
      position_slot[lane]++;
    end
    position_settle(lane);
  endfunction

  // Lines already read in full, ready to be shrunk
  function automatic int lines_read(int lane);
    position_settle(lane);
    if (position_valid[lane]) return int'(position_line[lane] - model.base[lane]);
    return int'(model.allocated[lane] - model.base[lane]);
  endfunction

  function automatic int random_offset(int lane);
    int window;
    int known;
    int pick;
    window = model.window_lines(lane);
    known = int'(model.allocated[lane] - model.base[lane]);
    if (known < window) window = known;
    pick = rng.below(10);
    if (window > 0 && pick < 6) return rng.below(8 * window);
    if (pick < 8) begin
      pick = 8 * window + rng.range(-2, 9);
      return (pick < 0) ? 0 : pick;
    end
    if (pick < 9) return rng.below(2048);
    return 0;
  endfunction

  function automatic void lane_step(int lane);
    int visible;
    bit want_read;
    bit want_shrink;
    int offset;
    int lines;

    visible = lane_visible(lane);
    line_done_now[lane] = 0;

    if (!core_live()) begin
      processor_reset(lane);
      lane_rd_valid[lane] = offer_in_reset && !rst_n;
      lane_rd_offset[11*lane +: 11] = 11'(rng.below(2048));
      lane_shrink_valid[lane] = offer_in_reset && !rst_n;
      lane_shrink_lines[9*lane +: 9] = 9'(rng.below(257));
      lane_list_ready[lane] = offer_in_reset && !rst_n;
      if (rst_n && offer_after_reset) begin
        lane_rd_valid[lane] = probe_read[lane];
        lane_rd_offset[11*lane +: 11] = 11'(probe_read_offset[lane]);
        lane_shrink_valid[lane] = probe_shrink[lane];
        lane_shrink_lines[9*lane +: 9] = 9'(probe_shrink_lines[lane]);
        lane_list_ready[lane] = 1;
      end
      return;
    end

    model.visible_sample(lane, visible);

    // read data
    if (lane_rdata_valid[lane] === 1'b1) begin
      longint issued;
      model.read_return(lane, lane_edge(lane));
      edges_returned[lane]++;
      if (rate_on) rate_count[lane]++;
      if (read_issue_cycle[lane].size() > 0) begin
        issued = read_issue_cycle[lane].pop_front();
        if (test_name == "latency" && last_r_transfer < issued - 8 && memory_pending.size() == 0 && !beat_valid) begin
          read_latency_samples++;
          if (cycle - issued > read_latency_max) read_latency_max = cycle - issued;
        end
      end
    end else if (lane_rdata_valid[lane] !== 1'b0) begin
      fail($sformatf("lane %0d lane_rdata_valid unknown", lane));
    end

    // list port
    if (list_seen_valid[lane]) begin
      if (lane_list_valid[lane] !== 1'b1) fail($sformatf("lane %0d list entry withdrawn before its pop", lane));
      else if (lane_list_vertex[31*lane +: 31] !== list_seen_vertex[lane] || lane_list_slot[3*lane +: 3] !== list_seen_slot[lane])
        fail($sformatf("lane %0d list entry changed before its pop", lane));
    end
    lane_list_ready[lane] = 0;
    if (processor_mode[lane] != MODE_IDLE && work[lane].size() < processor_pop_ahead[lane]) lane_list_ready[lane] = 1;
    if (offer_after_reset) lane_list_ready[lane] = 1;
    if (lane_list_valid[lane] === 1'b1 && lane_list_ready[lane]) begin
      lane_list_t entry;
      entry = model.list_pop(lane, lane_list_vertex[31*lane +: 31], lane_list_slot[3*lane +: 3]);
      if (entry.index >= 0) work[lane].push_back(entry);
      list_seen_valid[lane] = 0;
    end else begin
      list_seen_valid[lane] = lane_list_valid[lane] === 1'b1;
      list_seen_vertex[lane] = lane_list_vertex[31*lane +: 31];
      list_seen_slot[lane] = lane_list_slot[3*lane +: 3];
    end

    // read request
    want_read = 0;
    offset = 0;
    position_settle(lane);
    if (probe_read[lane]) begin
      want_read = 1;
      offset = probe_read_offset[lane];
    end else if (processor_mode[lane] == MODE_RANDOM) begin
      want_read = rng.chance(processor_read_percent[lane]);
      offset = random_offset(lane);
    end else if (processor_mode[lane] == MODE_STREAM || processor_mode[lane] == MODE_SINGLE) begin
      if (position_valid[lane] && position_line[lane] < model.head_low[lane]) begin
        want_read = rng.chance(processor_read_percent[lane]);
        if (processor_mode[lane] == MODE_SINGLE && model.reads[lane].size() > 0) want_read = 0;
        offset = int'(8 * (position_line[lane] - model.base[lane])) + position_slot[lane];
      end
    end
    if (offset > 2047) offset = 2047;
    if (rate_on) begin
      if (want_read && lane_rd_ready[lane] !== 1'b1) wait_ready[lane]++;
      if (!want_read && position_valid[lane]) wait_window[lane]++;
      if (!want_read && !position_valid[lane]) wait_list[lane]++;
    end
    lane_rd_valid[lane] = want_read;
    lane_rd_offset[11*lane +: 11] = want_read ? 11'(offset) : 11'(rng.below(2048));
    if (want_read && lane_rd_ready[lane] === 1'b1) begin
      model.read_accept(lane, offset);
      reads_transferred[lane]++;
      read_issue_cycle[lane].push_back(cycle);
      if (probe_read[lane]) probe_read[lane] = 0;
      else if (processor_mode[lane] != MODE_RANDOM) position_advance(lane);
    end

    // shrink request
    want_shrink = 0;
    lines = 0;
    if (probe_shrink[lane]) begin
      want_shrink = 1;
      lines = probe_shrink_lines[lane];
    end else if (processor_mode[lane] == MODE_RANDOM) begin
      if (rng.chance(8)) begin
        want_shrink = 1;
        lines = rng.below(model.window_lines(lane) + 3);
      end
    end else if (processor_mode[lane] != MODE_IDLE) begin
      lines = lines_read(lane);
      case (processor_shrink_policy[lane])
        SHRINK_AT_ONCE:    want_shrink = lines > 0;
        SHRINK_ONE_LINE:   begin
          want_shrink = lines > 0;
          if (lines > 1) lines = 1;
        end
        SHRINK_RANDOM:     begin
          want_shrink = lines > 0 && rng.chance(30);
          if (lines > 0) lines = rng.range(1, lines);
        end
        SHRINK_NEXT_CYCLE: begin
          want_shrink = lines > 0 && !line_done_now[lane];
        end
        default:           want_shrink = 0;
      endcase
    end
    if (lines > 256) lines = 256;
    lane_shrink_valid[lane] = want_shrink;
    lane_shrink_lines[9*lane +: 9] = want_shrink ? 9'(lines) : 9'(rng.below(257));
    if (want_shrink && lane_shrink_ready[lane] === 1'b1) begin
      model.shrink_accept(lane, lines);
      probe_shrink[lane] = 0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Register master
  // ---------------------------------------------------------------------------

  function automatic void axil_abandon();
    if (write_busy) axil_results[write_now.number].abandoned = 1;
    if (read_busy) axil_results[read_now.number].abandoned = 1;
    write_busy = 0;
    read_busy = 0;
    axil_bvalid_seen = 0;
    axil_rvalid_seen = 0;
  endfunction

  function automatic void axil_step();
    bit live;
    live = axil_live();

    if (!axil_rst_n) begin
      axil_abandon();
      s_axil_awvalid = offer_in_reset;
      s_axil_wvalid = offer_in_reset;
      s_axil_arvalid = offer_in_reset;
      s_axil_bready = 1;
      s_axil_rready = 1;
      return;
    end

    axil_steps_since_rise++;
    if (axil_first_ready < 0 && s_axil_awready === 1'b1 && rst_n && core_rise < axil_rise) begin
      axil_first_ready = cycle;
      $display("register port first ready on the axil_clk rising edge %0d after axil_rst_n rose", axil_steps_since_rise);
    end

    // write response
    s_axil_bready = rng.chance(axil_bready_percent);
    if (s_axil_bvalid === 1'b1 && live) begin
      if (!write_busy || !(write_address_done && write_data_done)) fail("s_axil_bvalid with no write made");
      if (axil_bvalid_seen && s_axil_bresp !== 2'b00) fail("s_axil_bresp changed while waiting");
      if (s_axil_bready) begin
        axil_results[write_now.number].done = 1;
        axil_results[write_now.number].response = s_axil_bresp;
        axil_results[write_now.number].data_cycle = cycle;
        if (s_axil_bresp !== 2'b00) fail($sformatf("BRESP %b for a write to %h", s_axil_bresp, write_now.address));
        model.write_register(write_now.address, write_now.data, write_now.strobe, write_address_cycle);
        write_busy = 0;
        axil_bvalid_seen = 0;
      end else begin
        axil_bvalid_seen = 1;
      end
    end

    // write address and data
    if (!write_busy && axil_write_queue.size() > 0) begin
      write_now = axil_write_queue.pop_front();
      write_busy = 1;
      write_address_done = 0;
      write_data_done = 0;
      write_gap = rng.range(0, 3);
    end
    s_axil_awvalid = 0;
    s_axil_wvalid = 0;
    if (write_busy && !(write_address_done && write_data_done)) begin
      case (write_now.order)
        1: begin
          s_axil_awvalid = !write_address_done;
          if (write_address_done && write_gap > 0) write_gap--;
          s_axil_wvalid = write_address_done && !write_data_done && write_gap == 0;
        end
        2: begin
          s_axil_wvalid = !write_data_done;
          if (write_data_done && write_gap > 0) write_gap--;
          s_axil_awvalid = write_data_done && !write_address_done && write_gap == 0;
        end
        default: begin
          s_axil_awvalid = !write_address_done;
          s_axil_wvalid = !write_data_done;
        end
      endcase
      s_axil_awaddr = write_now.address;
      s_axil_wdata = write_now.data;
      s_axil_wstrb = write_now.strobe;
      if (s_axil_awvalid && s_axil_awready === 1'b1 && live) write_address_done = 1;
      if (s_axil_wvalid && s_axil_wready === 1'b1 && live) write_data_done = 1;
      if (write_address_done && write_data_done) write_address_cycle = cycle;
    end else begin
      s_axil_awaddr = 8'(rng.below(256));
      s_axil_wdata = 32'(rng.next());
      s_axil_wstrb = 4'(rng.below(16));
    end

    // read data
    s_axil_rready = rng.chance(axil_rready_percent);
    if (s_axil_rvalid === 1'b1 && live) begin
      if (!read_busy || !read_address_done) fail("s_axil_rvalid with no read taken");
      if (axil_rvalid_seen && s_axil_rdata !== axil_rdata_seen) fail("s_axil_rdata changed while waiting");
      if (s_axil_rready) begin
        axil_results[read_now.number].done = 1;
        axil_results[read_now.number].data = s_axil_rdata;
        axil_results[read_now.number].response = s_axil_rresp;
        axil_results[read_now.number].data_cycle = cycle;
        if (s_axil_rresp !== 2'b00) fail($sformatf("RRESP %b for a read of %h", s_axil_rresp, read_now.address));
        read_busy = 0;
        axil_rvalid_seen = 0;
      end else begin
        axil_rvalid_seen = 1;
        axil_rdata_seen = s_axil_rdata;
      end
    end

    // read address
    if (!read_busy && axil_read_queue.size() > 0) begin
      read_now = axil_read_queue.pop_front();
      read_busy = 1;
      read_address_done = 0;
    end
    s_axil_arvalid = read_busy && !read_address_done;
    s_axil_araddr = read_busy ? read_now.address : 8'(rng.below(256));
    if (s_axil_arvalid && s_axil_arready === 1'b1 && live) begin
      read_address_done = 1;
      axil_results[read_now.number].address_cycle = cycle;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // One clock cycle
  // ---------------------------------------------------------------------------

  function automatic void apply_resets();
    if (core_reset_left > 0) begin
      if (rst_n) begin
        rst_n = 0;
        core_fall = cycle;
      end
      core_reset_left--;
    end else if (!rst_n) begin
      rst_n = 1;
      core_rise = cycle;
      core_first_ready = -1;
      model.core_reset();
      model.core_live_cycle = cycle + exit_quiet();
      for (int l = 0; l < LANES; l++) processor_reset(l);
      memory_reset();
      frontier_holding = 0;
    end
    if (axil_reset_left > 0) begin
      if (axil_rst_n) begin
        axil_rst_n = 0;
        axil_fall = cycle;
        model.registers_reset();
      end
      axil_reset_left--;
    end else if (!axil_rst_n) begin
      axil_rst_n = 1;
      axil_rise = cycle;
      axil_first_ready = -1;
      axil_steps_since_rise = 0;
      model.registers_reset();
    end
  endfunction

  function automatic void step();
    cycle++;
    model.next_cycle(cycle);
    apply_resets();
    check_reset_outputs();
    check_known_outputs();
    memory_step();
    frontier_step();
    for (int l = 0; l < LANES; l++) lane_step(l);
    if (axil_clk == 1'b0) axil_step();
    fill_watch_step();
  endfunction

  // The whole cycle runs from this one block, and the run's sequence waits
  // on its event, so that every step sees the same order of updates.
  event stepped;

  always @(negedge clk) begin
    step();
    if (model.errors > 0) finish_run();
    -> stepped;
  end

  task automatic tick(int cycles = 1);
    repeat (cycles) @(stepped);
  endtask

  // ---------------------------------------------------------------------------
  // Fill latency
  // ---------------------------------------------------------------------------

  bit      fill_watch = 0;
  longint  fill_watch_start;
  int      fill_watch_visible[LANES];
  longint  fill_latency_max = 0;
  longint  fill_latency_samples = 0;

  function automatic void fill_watch_arm();
    fill_watch = 1;
    fill_watch_start = cycle;
    for (int l = 0; l < LANES; l++) fill_watch_visible[l] = lane_visible(l);
  endfunction

  function automatic void fill_watch_step();
    if (!fill_watch) return;
    for (int l = 0; l < LANES; l++) begin
      if (lane_visible(l) > fill_watch_visible[l]) begin
        fill_latency_samples++;
        if (cycle - fill_watch_start > fill_latency_max) fill_latency_max = cycle - fill_watch_start;
        fill_watch = 0;
        return;
      end
    end
    if (cycle - fill_watch_start > 40) begin
      fail("a filled line was not counted within 40 cycles");
      fill_watch = 0;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------------------

  task automatic finish_run();
    if (model.errors == 0) begin
      $display("run %s seed %0d: %0d cycles, %0d line requests, %0d reads", test_name, seed, cycle,
               ar_transfers, total_reads());
      if (model.reads_behind_shrink > 0)
        $display("%0d reads were still in flight when a shrink released their line, %0d of them with a fill in between",
                 model.reads_behind_shrink, model.reads_behind_shrink_filled);
      if (model.unchecked_reads > 0) $display("note: %0d reads of lists not yet popped were not compared", model.unchecked_reads);
      $display("BENCH PASS");
    end else begin
      $error("BENCH FAIL: %0d errors in test %s", model.errors, test_name);
    end
    $finish;
  endtask

  function automatic longint total_reads();
    longint total;
    total = 0;
    for (int l = 0; l < LANES; l++) total += reads_transferred[l];
    return total;
  endfunction

  task automatic core_reset(int cycles);
    core_reset_left = cycles;
    tick(cycles + 1);
  endtask

  task automatic axil_reset(int cycles);
    axil_reset_left = cycles;
    tick(cycles + 1);
  endtask

  task automatic both_resets(int core_cycles, int axil_cycles);
    core_reset_left = core_cycles;
    axil_reset_left = axil_cycles;
    tick((core_cycles > axil_cycles ? core_cycles : axil_cycles) + 1);
  endtask

  task automatic wait_core_live();
    int limit;
    limit = 0;
    while (!(core_live() && axil_live()) && limit < 50) begin
      tick();
      limit++;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Register access
  // ---------------------------------------------------------------------------

  function automatic int axil_post(bit write, logic [7:0] address, logic [31:0] data, logic [3:0] strobe, int order);
    axil_request_t request;
    axil_result_t result;
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.order = (order < 0) ? rng.below(3) : order;
    request.number = axil_numbers++;
    result.done = 0;
    result.abandoned = 0;
    result.data = 0;
    result.response = 0;
    result.address_cycle = -1;
    result.data_cycle = -1;
    axil_results[request.number] = result;
    if (write) axil_write_queue.push_back(request);
    else axil_read_queue.push_back(request);
    return request.number;
  endfunction

  task automatic axil_wait(int number);
    int limit;
    limit = 0;
    while (!axil_results[number].done && !axil_results[number].abandoned) begin
      tick();
      limit++;
      if (limit > 2000) begin
        fail($sformatf("register access %0d never completed", number));
        finish_run();
      end
    end
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF, int order = -1);
    int number;
    number = axil_post(1, address, data, strobe, order);
    axil_wait(number);
  endtask

  task automatic read_register(logic [7:0] address, output logic [31:0] data);
    int number;
    number = axil_post(0, address, 0, 0, 0);
    axil_wait(number);
    data = axil_results[number].data;
  endtask

  task automatic check_register(logic [7:0] address);
    int number;
    number = axil_post(0, address, 0, 0, 0);
    check_read(number, address);
  endtask

  task automatic check_read(int number, logic [7:0] address);
    longint low;
    longint high;
    axil_result_t result;
    axil_wait(number);
    result = axil_results[number];
    model.expected_register(address & 8'hFC, result.address_cycle, result.data_cycle, low, high);
    if (longint'(result.data) < low || longint'(result.data) > high)
      fail($sformatf("register %h read %0d, expected %0d to %0d", address, result.data, low, high));
  endtask

  task automatic check_all_registers();
    check_register(REG_LANE_ENABLE);
    check_register(REG_BLOCK_INFO);
    check_register(REG_TAGS_IN_USE);
    check_register(REG_ZERO_DEGREE);
    check_register(REG_DROPPED_BEATS);
    for (int l = 0; l < LANES; l++) begin
      check_register(REG_CREDIT_BASE + 8'(4 * l));
      check_register(REG_ERROR_BASE + 8'(4 * l));
      check_register(REG_MISS_BASE + 8'(4 * l));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Stimulus helpers
  // ---------------------------------------------------------------------------

  function automatic descriptor_t new_descriptor(longint unsigned offset, int degree);
    vertex_count++;
    return model.make_descriptor(vertex_count * 7 + 3, offset, degree);
  endfunction

  // Edge offsets spread over the whole 40-bit range, with room for the list
  function automatic longint unsigned random_offset_edges(int degree, bit aligned);
    longint unsigned offset;
    offset = rng.next() & ((longint'(1) << 40) - 1);
    if (offset > (longint'(1) << 40) - degree - 16) offset = (longint'(1) << 40) - degree - 16;
    if (aligned) offset = offset & ~longint'(7);
    return offset;
  endfunction

  function automatic void send(descriptor_t d);
    frontier_queue.push_back(d);
  endfunction

  function automatic void send_list(int degree, bit aligned);
    send(new_descriptor(random_offset_edges(degree, aligned), degree));
  endfunction

  function automatic void set_processors(int mode, int pop_ahead, int read_percent, int shrink_policy);
    for (int l = 0; l < LANES; l++) begin
      processor_mode[l] = mode;
      processor_pop_ahead[l] = pop_ahead;
      processor_read_percent[l] = read_percent;
      processor_shrink_policy[l] = shrink_policy;
      processor_read_nulls[l] = 0;
    end
  endfunction

  function automatic bit drained();
    if (frontier_queue.size() > 0 || model.ar_expected_total > 0) return 0;
    if (memory_pending.size() > 0 || beat_valid) return 0;
    if (!model.all_listed()) return 0;
    for (int l = 0; l < LANES; l++) begin
      if (!model.lane_drained(l) || work[l].size() > 0) return 0;
      if (lane_list_valid[l] !== 1'b0 || lane_visible(l) != 0) return 0;
    end
    return 1;
  endfunction

  task automatic wait_drained(int limit);
    int waited;
    waited = 0;
    while (!drained()) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic not drained after %0d cycles: %0d descriptors waiting, %0d line requests missing, %0d reads pending in memory, %0d of %0d lists popped",
                       limit, frontier_queue.size(), model.ar_expected_total, memory_pending.size(),
                       model.lists_popped, model.lists_expected));
        for (int l = 0; l < LANES; l++)
          $display("  lane %0d: visible %0d, base %0d, listed lines %0d, reads waiting %0d, list valid %b",
                   l, lane_visible(l), model.base[l], model.allocated[l], model.reads[l].size(), lane_list_valid[l]);
        finish_run();
      end
    end
    tick(COUNT_LAG + 4);
  endtask

  task automatic wait_tags_busy(int count, int limit);
    int waited;
    waited = 0;
    while (model.tags_busy < count) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("only %0d tags outstanding after %0d cycles, %0d expected", model.tags_busy, limit, count));
        finish_run();
      end
    end
  endtask

  function automatic void rate_begin();
    rate_on = 1;
    rate_start = cycle;
    for (int l = 0; l < LANES; l++) begin
      rate_count[l] = 0;
      wait_ready[l] = 0;
      wait_window[l] = 0;
      wait_list[l] = 0;
    end
  endfunction

  function automatic void rate_end();
    rate_on = 0;
    rate_stop = cycle;
  endfunction

  function automatic void rate_report();
    for (int l = 0; l < LANES; l++)
      $display("lane %0d: %0d edges per 1000 cycles over cycles %0d to %0d; cycles waiting on ready %0d, on the window %0d, on a list %0d",
               l, lane_rate(l), rate_start, rate_stop, wait_ready[l], wait_window[l], wait_list[l]);
  endfunction

  function automatic int lane_rate(int lane);
    if (rate_stop <= rate_start) return 0;
    return int'((rate_count[lane] * 1000) / (rate_stop - rate_start));
  endfunction

  task automatic wait_frontier_empty(int limit);
    int waited;
    waited = 0;
    while (frontier_queue.size() > 0) begin
      tick();
      waited++;
      if (waited > limit) begin
        fail($sformatf("%0d descriptors still waiting after %0d cycles", frontier_queue.size(), limit));
        finish_run();
      end
    end
  endtask

  // Opening reset of every run. Inputs toggle during it, so that the block
  // must leave reset from whatever state it started in.
  task automatic start_run(bit enable_all);
    for (int l = 0; l < LANES; l++) begin
      processor_mode[l] = MODE_IDLE;
      processor_pop_ahead[l] = 2;
      processor_read_percent[l] = 100;
      processor_shrink_policy[l] = SHRINK_AT_ONCE;
      processor_read_nulls[l] = 0;
    end
    offer_in_reset = 1;
    core_reset_left = rng.range(CORE_RESET_MIN, CORE_RESET_MIN + 6);
    axil_reset_left = rng.range(AXIL_RESET_MIN, AXIL_RESET_MIN + 6);
    core_fall = 0;
    axil_fall = 0;
    tick(20);
    offer_in_reset = 0;
    wait_core_live();
    if (enable_all) write_register(REG_LANE_ENABLE, 32'hFF);
  endtask

  // The line requests of eight lanes share one address channel, so each lane
  // is offered a fill every eight cycles until its ring is full. Rings are
  // filled first, with reads held, so that the measured window sees fills at
  // the rate lines are consumed.
  task automatic prefill_rings();
    int waited;
    int saved_percent[LANES];
    int saved_policy[LANES];
    bit full;
    for (int l = 0; l < LANES; l++) begin
      saved_percent[l] = processor_read_percent[l];
      saved_policy[l] = processor_shrink_policy[l];
      processor_read_percent[l] = 0;
      processor_shrink_policy[l] = SHRINK_NEVER;
    end
    waited = 0;
    full = 0;
    while (!full && waited < 8000) begin
      tick();
      waited++;
      full = cycle - last_ar_transfer > 50 && memory_pending.size() == 0 && !beat_valid;
    end
    for (int l = 0; l < LANES; l++) begin
      processor_read_percent[l] = saved_percent[l];
      processor_shrink_policy[l] = saved_policy[l];
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run workload
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    int lowest;
    int lowest_lane;
    watchdog_cycles = 20000;
    start_run(1);
    set_processors(MODE_STREAM, 2, 100, SHRINK_AT_ONCE);
    memory_latency_min = 20;
    memory_latency_max = 120;
    memory_order = 1;

    // every tag outstanding at once
    memory_hold = 1;
    for (int i = 0; i < 16; i++) send_list(8 * rng.range(24, 40), 1);
    wait_tags_busy(TAGS, 3000);
    tick(20);
    check_register(REG_TAGS_IN_USE);
    memory_hold = 0;

    // sustained traffic, long enough to wrap every ring and reuse every tag
    for (int i = 0; i < 420; i++) send_list(8 * rng.range(4, 26), 1);
    prefill_rings();
    tick(200);
    rate_begin();
    tick(3000);
    rate_end();
    check_register(REG_ZERO_DEGREE);
    wait_drained(9000);
    check_all_registers();

    for (int t = 0; t < TAGS; t++) if (!model.tag_used[t]) fail($sformatf("tag %0d never used", t));
    for (int l = 0; l < LANES; l++)
      if (model.lines_total[l] <= RING_LINES) fail($sformatf("lane %0d took only %0d lines, its ring never wrapped", l, model.lines_total[l]));

    lowest = 100000;
    lowest_lane = 0;
    rate_report();
    for (int l = 0; l < LANES; l++) begin
      if (lane_rate(l) < lowest) begin
        lowest = lane_rate(l);
        lowest_lane = l;
      end
    end
    $display("FIGURE lane_edges_per_kcycle %0d", lowest);
  endtask

  // ---------------------------------------------------------------------------
  // Run latency
  // ---------------------------------------------------------------------------

  task automatic run_latency();
    watchdog_cycles = 8000;
    start_run(1);
    set_processors(MODE_SINGLE, 1, 100, SHRINK_AT_ONCE);
    memory_latency_min = 12;
    memory_latency_max = 12;
    for (int i = 0; i < 24; i++) begin
      int degree;
      degree = (i % 3 == 0) ? 8 : rng.range(1, 24);
      send_list(degree, i % 3 == 0);
      wait_drained(400);
    end
    if (read_latency_samples == 0 || fill_latency_samples == 0) fail("latency run took no samples");
    $display("latency: %0d reads and %0d fills measured", read_latency_samples, fill_latency_samples);
    $display("FIGURE read_latency_cycles %0d", read_latency_max);
    $display("FIGURE fill_latency_cycles %0d", fill_latency_max);
  endtask

  // ---------------------------------------------------------------------------
  // Run ooo_errors
  // ---------------------------------------------------------------------------

  task automatic error_list(int degree, int which);
    descriptor_t d;
    d = new_descriptor(random_offset_edges(degree, 0), degree);
    case (which)
      0: model.error_line[longint'(d.first_line)] = 1;
      1: model.error_line[longint'(d.first_line) + d.lines / 2] = 1;
      default: model.error_line[longint'(d.first_line) + d.lines - 1] = 1;
    endcase
    send(d);
  endtask

  task automatic run_ooo_errors();
    longint lines_before[LANES];
    watchdog_cycles = 20000;
    start_run(1);
    set_processors(MODE_STREAM, 2, 85, SHRINK_AT_ONCE);
    for (int l = 0; l < LANES; l++) begin
      processor_read_nulls[l] = (l % 2 == 1);
      processor_shrink_policy[l] = l % 3;
      processor_pop_ahead[l] = 1 + l % 3;
    end
    memory_latency_min = 4;
    memory_latency_max = 220;
    memory_arready_percent = 70;
    memory_rvalid_percent = 80;
    memory_order = 0;
    frontier_valid_percent = 80;
    frontier_drop_percent = 20;

    for (int batch = 0; batch < 2; batch++) begin
      // lists starting at every slot
      for (int slot = 0; slot < 8; slot++) begin
        for (int k = 0; k < 3; k++) begin
          int degree;
          degree = rng.range(1, 40);
          send(new_descriptor((random_offset_edges(degree, 1)) + slot, degree));
        end
      end

      // errors on the first, middle and last line, and on one-line lists
      for (int k = 0; k < 6; k++) begin
        error_list(rng.range(17, 90), 0);
        error_list(rng.range(17, 90), 1);
        error_list(rng.range(17, 90), 2);
        error_list(rng.range(1, 6), 2);
      end

      // a CSR run of neighbouring lists sharing lines
      begin
        longint unsigned offset;
        offset = random_offset_edges(4000, 0);
        for (int k = 0; k < 40; k++) begin
          int degree;
          degree = rng.range(0, 30);
          if (k % 7 == 0) model.error_line[longint'((offset + degree / 2) >> 3)] = 1;
          send(new_descriptor(offset, degree));
          offset += degree;
        end
      end

      for (int k = 0; k < 60; k++) send_list(rng.range(0, 70), rng.chance(30));

      // stray beats while traffic runs
      memory_stray_left = 30;
      tick(600);
      check_register(REG_DROPPED_BEATS);
      check_register(REG_ERROR_BASE + 8'(4 * batch));
      wait_drained(9000);
      if (memory_stray_left > 0) begin
        memory_stray_left = 0;
        fail("not every stray beat could be sent");
      end
      check_all_registers();
    end

    // a stray beat for every ID with nothing outstanding, so that a tag left
    // marked after its response shows up as a fill or a wrong count
    for (int id = 0; id < TAGS; id++) stray_ids.push_back(id);
    while (stray_ids.size() > 0) tick();
    tick(COUNT_LAG + 4);
    for (int l = 0; l < LANES; l++)
      if (lane_visible(l) != 0) fail($sformatf("lane %0d shows %0d lines after stray beats alone", l, lane_visible(l)));
    check_all_registers();

    // neighbouring lines returned in swapped pairs, so that the head finds
    // two completed lines ahead of a missing one at every ring position
    memory_latency_min = 30;
    memory_latency_max = 30;
    memory_order = 3;
    memory_arready_percent = 100;
    memory_rvalid_percent = 100;
    frontier_valid_percent = 100;
    frontier_drop_percent = 0;
    set_processors(MODE_STREAM, 2, 100, SHRINK_AT_ONCE);
    for (int l = 0; l < LANES; l++) lines_before[l] = model.lines_total[l];
    for (int k = 0; k < 200; k++) send_list(8 * rng.range(3, 30) + rng.below(8), rng.chance(50));
    wait_drained(9000);
    for (int l = 0; l < LANES; l++)
      if (model.lines_total[l] - lines_before[l] <= RING_LINES) fail($sformatf("lane %0d ring not wrapped in the swapped-pair phase", l));
    check_all_registers();
  endtask

  // ---------------------------------------------------------------------------
  // Run hub
  // ---------------------------------------------------------------------------

  task automatic run_hub();
    int hub_lane;
    watchdog_cycles = 16000;
    start_run(1);
    set_processors(MODE_STREAM, 2, 100, SHRINK_AT_ONCE);
    memory_latency_min = 20;
    memory_latency_max = 90;

    send_list(4800, 1);
    for (int i = 0; i < 1000; i++) send_list(8 * rng.range(1, 4), 1);
    prefill_rings();
    tick(300);
    rate_begin();
    tick(2500);
    rate_end();

    hub_lane = -1;
    for (int l = 0; l < LANES; l++) if (model.descriptors.size() > 0 && model.descriptors[0].lane == l) hub_lane = l;
    if (hub_lane < 0) fail("the hub list was not popped by any lane");
    rate_report();
    $display("hub list on lane %0d", hub_lane);
    for (int l = 0; l < LANES; l++) begin
      if (lane_rate(l) < 880)
        fail($sformatf("lane %0d ran at %0d edges per 1000 cycles beside the hub, below 880", l, lane_rate(l)));
    end
    wait_drained(6000);
    check_all_registers();
  endtask

  // ---------------------------------------------------------------------------
  // Run short_lists
  // ---------------------------------------------------------------------------

  task automatic run_short_lists();
    watchdog_cycles = 9000;
    start_run(1);
    set_processors(MODE_STREAM, 2, 100, SHRINK_AT_ONCE);
    memory_latency_min = 250;
    memory_latency_max = 250;
    memory_order = 1;
    for (int i = 0; i < 2000; i++) send_list(8, 1);
    tick(700);
    rate_begin();
    wait_frontier_empty(6000);
    rate_end();
    rate_report();
    for (int l = 0; l < LANES; l++) begin
      if (lane_rate(l) < 880)
        fail($sformatf("lane %0d ran one-line lists at %0d edges per 1000 cycles, below 880", l, lane_rate(l)));
    end
    wait_drained(3000);
    check_all_registers();
  endtask

  // ---------------------------------------------------------------------------
  // Run lane_disable
  // ---------------------------------------------------------------------------

  function automatic bit long_list_parked(descriptor_t long_list, int lane);
    longint first;
    longint last;
    first = longint'(long_list.first_line);
    last = first + long_list.lines - 1;
    if (model.tags_busy < TAGS || beat_valid) return 0;
    foreach (memory_pending[i]) if (memory_pending[i].line >= first && memory_pending[i].line <= last) return 0;
    if (model.lists[lane].size() == 0) return 0;
    if (model.reads[lane].size() > 0 || model.shrink_waiting[lane] || lane_visible(lane) != 0) return 0;
    if (cycle - last_r_transfer < 20) return 0;
    for (longint line = first; line <= last; line++) if (model.ar_expected.exists(line)) return 1;
    return 0;
  endfunction

  task automatic run_lane_disable();
    watchdog_cycles = 24000;
    start_run(1);
    set_processors(MODE_STREAM, 2, 90, SHRINK_RANDOM);

    // lane 3 disabled with lines in flight, then enabled again
    memory_latency_min = 100;
    memory_latency_max = 220;
    for (int i = 0; i < 120; i++) send_list(rng.range(1, 120), rng.chance(50));
    tick(300);
    write_register(REG_LANE_ENABLE, 32'hF7);
    tick(500);
    write_register(REG_LANE_ENABLE, 32'h5F, 4'h1, 1);
    tick(300);
    write_register(REG_LANE_ENABLE, 32'hFF, 4'hF, 2);
    wait_drained(6000);
    check_all_registers();

    park_and_disable(0, 3200);
    park_and_disable(2, 8 * rng.range(300, 500));

    // a disabled, idle lane holding 2^k filled lines, read only after a wait
    for (int k = 0; k <= 8; k++) begin
      int lane;
      lane = (k + 2) % LANES;
      write_register(REG_LANE_ENABLE, 32'(1) << lane);
      processor_read_percent[lane] = 0;
      processor_shrink_policy[lane] = SHRINK_NEVER;
      send_list(8 << k, 1);
      while (!(model.ar_expected_total == 0 && memory_pending.size() == 0 && !beat_valid && work[lane].size() > 0 &&
               lane_visible(lane) == (1 << k)))
        tick();
      write_register(REG_LANE_ENABLE, 32'h00);
      tick(40);
      processor_read_percent[lane] = 100;
      processor_shrink_policy[lane] = SHRINK_AT_ONCE;
      wait_drained(3000);
    end
    write_register(REG_LANE_ENABLE, 32'hFF);
    check_all_registers();
  endtask

  // A lane disabled in the middle of a long list while the other lanes hold
  // every tag, so that it looks empty to everything but the splitter
  task automatic park_and_disable(int lane, int degree);
    descriptor_t long_list;
    int waited;
    write_register(REG_LANE_ENABLE, 32'(1) << lane);
    memory_latency_min = 2;
    memory_latency_max = 6;
    memory_hold = 1;
    memory_release_low = -1;
    memory_release_high = -1;
    long_list = new_descriptor(random_offset_edges(degree, 1), degree);
    send(long_list);
    wait_tags_busy(200, 2000);
    write_register(REG_LANE_ENABLE, 32'hFF);
    for (int i = 0; i < 7; i++) send_list(640, 1);
    tick(20);
    memory_release_low = longint'(long_list.first_line);
    memory_release_high = longint'(long_list.first_line) + long_list.lines - 1;
    waited = 0;
    while (!long_list_parked(long_list, lane)) begin
      tick();
      waited++;
      if (waited > 6000) begin
        fail($sformatf("lane %0d never ran empty with the other lanes holding every tag: %0d tags out, visible %0d",
                       lane, model.tags_busy, lane_visible(lane)));
        finish_run();
      end
    end
    $display("lane %0d parked at cycle %0d with its list entry popped, its ring empty and every tag elsewhere", lane, cycle);
    write_register(REG_LANE_ENABLE, 32'hFF & ~(32'(1) << lane));
    tick(150);
    memory_hold = 0;
    wait_drained(8000);
    if (model.descriptors[model.by_vertex[int'(long_list.vertex)]].lane != lane)
      fail($sformatf("the long list did not complete on lane %0d", lane));
    write_register(REG_LANE_ENABLE, 32'hFF);
    check_all_registers();
  endtask

  // ---------------------------------------------------------------------------
  // Run shrink_race
  // ---------------------------------------------------------------------------

  task automatic probe(int lane, bit read, int offset, bit shrink, int lines);
    probe_read[lane] = read;
    probe_read_offset[lane] = offset;
    probe_shrink[lane] = shrink;
    probe_shrink_lines[lane] = lines;
    while (probe_read[lane] || probe_shrink[lane]) tick();
  endtask

  task automatic run_shrink_race();
    descriptor_t long_list;
    int visible;
    watchdog_cycles = 16000;
    start_run(0);
    set_processors(MODE_STREAM, 2, 100, SHRINK_NEXT_CYCLE);

    // full ring on lane 2, then a burst of fills while lines are read and
    // shrunk, with each freed slot refilled as fast as the memory can
    write_register(REG_LANE_ENABLE, 32'h04);
    memory_hold = 1;
    memory_latency_min = 1;
    memory_latency_max = 2;
    memory_order = 2;
    long_list = new_descriptor(random_offset_edges(3600, 1), 3600);
    send(long_list);
    wait_tags_busy(RING_LINES, 2000);
    memory_release_low = longint'(long_list.first_line);
    memory_release_high = longint'(long_list.first_line) + 23;
    processor_mode[2] = MODE_IDLE;
    tick(60);
    processor_mode[2] = MODE_STREAM;
    processor_shrink_policy[2] = SHRINK_NEXT_CYCLE;
    tick(100);
    memory_hold = 0;
    tick(200);
    processor_shrink_policy[2] = SHRINK_AT_ONCE;
    wait_drained(6000);

    // the window edge and oversized shrinks on a settled lane
    memory_latency_min = 1;
    memory_latency_max = 4;
    processor_read_percent[2] = 0;
    processor_shrink_policy[2] = SHRINK_NEVER;
    send_list(200, 0);
    tick(30);
    while (!(model.ar_expected_total == 0 && memory_pending.size() == 0 && !beat_valid && work[2].size() > 0 &&
             lane_visible(2) == int'(model.allocated[2] - model.base[2])))
      tick();
    tick(10);
    visible = lane_visible(2);
    probe(2, 1, 8 * visible - 1, 0, 0);
    probe(2, 1, 8 * visible, 0, 0);
    probe(2, 1, 8 * visible + 5, 0, 0);
    probe(2, 1, 2047, 0, 0);
    probe(2, 0, 0, 1, 0);
    probe(2, 1, 3, 1, 1);
    probe(2, 1, 8 * visible - 9, 0, 0);
    probe(2, 0, 0, 1, visible + 10);
    probe(2, 1, 0, 0, 0);
    processor_read_percent[2] = 100;
    processor_shrink_policy[2] = SHRINK_AT_ONCE;
    wait_drained(3000);

    // random reads and shrinks around the window edge on every lane, while
    // fills arrive at random
    write_register(REG_LANE_ENABLE, 32'hFF);
    set_processors(MODE_RANDOM, 32, 70, SHRINK_AT_ONCE);
    memory_latency_min = 1;
    memory_latency_max = 60;
    memory_order = 0;
    for (int i = 0; i < 160; i++) send_list(rng.range(1, 100), rng.chance(50));
    tick(2500);
    set_processors(MODE_STREAM, 2, 100, SHRINK_NEXT_CYCLE);
    for (int l = 0; l < LANES; l += 2) processor_shrink_policy[l] = SHRINK_AT_ONCE;
    wait_drained(6000);
    check_all_registers();
  endtask

  // ---------------------------------------------------------------------------
  // Run regs
  // ---------------------------------------------------------------------------

  task automatic check_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe, int order);
    write_register(address, data, strobe, order);
    check_register(address);
  endtask

  task automatic run_regs();
    logic [31:0] value;
    int write_number;
    int read_number;
    watchdog_cycles = 12000;
    start_run(0);

    // reset values, unmapped addresses and ignored address bits
    check_all_registers();
    check_register(8'h14);
    check_register(8'h18);
    check_register(8'h1C);
    check_register(8'h80);
    check_register(8'h9C);
    check_register(8'hA0);
    check_register(8'hFC);
    check_register(8'h05);
    check_register(8'h27);

    // every order of AW and W, with backpressure on B and R
    axil_bready_percent = 40;
    axil_rready_percent = 40;
    check_write(REG_LANE_ENABLE, 32'hA5, 4'hF, 0);
    check_write(REG_LANE_ENABLE, 32'h5A, 4'hF, 1);
    check_write(REG_LANE_ENABLE, 32'h3C, 4'hF, 2);
    check_write(REG_LANE_ENABLE, 32'hFFFF_FFFF, 4'hF, 1);
    check_write(REG_LANE_ENABLE, 32'h0000_0000, 4'h0, 2);
    check_write(REG_LANE_ENABLE, 32'h0000_0000, 4'hE, 0);
    check_write(REG_LANE_ENABLE, 32'h0000_0011, 4'h1, 1);
    for (int l = 0; l < LANES; l++) begin
      logic [7:0] address;
      address = REG_CREDIT_BASE + 8'(4 * l);
      check_write(address, 0, 4'hF, l % 3);
      check_write(address, 256, 4'hF, (l + 1) % 3);
      check_write(address, 511, 4'hF, (l + 2) % 3);
      check_write(address, 32'h0000_1000, 4'hF, l % 3);
      check_write(address, 32'h0000_0077, 4'h1, l % 3);
      check_write(address, 32'h0000_0100, 4'h2, l % 3);
      check_write(address, 32'h0100_0000, 4'h8, l % 3);
      check_write(address, 32'h0000_0005, 4'hF, l % 3);
      check_write(address, 32'h0000_00FF, 4'h1, l % 3);
      check_write(address, 32'hFFFF_FF12, 4'h1, l % 3);
      check_write(address, 32'hFF00_0001, 4'h6, l % 3);
    end
    check_write(REG_LANE_ENABLE, 32'hFFFF_FF00, 4'hE, 0);
    check_write(REG_LANE_ENABLE, 32'h0000_0000, 4'h1, 0);

    // read-only and unmapped writes are ignored
    check_write(REG_BLOCK_INFO, 32'hFFFF_FFFF, 4'hF, 0);
    check_write(REG_TAGS_IN_USE, 32'h55, 4'hF, 1);
    check_write(REG_ZERO_DEGREE, 32'h1234, 4'hF, 2);
    check_write(REG_DROPPED_BEATS, 32'h1, 4'hF, 0);
    check_write(REG_ERROR_BASE + 8'h8, 32'h7, 4'hF, 1);
    check_write(REG_MISS_BASE + 8'h1C, 32'h7, 4'hF, 2);
    check_write(8'h14, 32'hFFFF_FFFF, 4'hF, 0);
    check_write(8'h80, 32'hFFFF_FFFF, 4'hF, 0);
    check_write(8'hE0, 32'hFFFF_FFFF, 4'hF, 2);
    check_all_registers();

    // a write and a read of one register together return the old value
    value = 32'(model.threshold[3]);
    write_number = axil_post(1, REG_CREDIT_BASE + 8'hC, 32'h42, 4'hF, 0);
    read_number = axil_post(0, REG_CREDIT_BASE + 8'hC, 0, 0, 0);
    axil_wait(write_number);
    axil_wait(read_number);
    if (axil_results[read_number].address_cycle <= axil_results[write_number].data_cycle &&
        axil_results[read_number].data !== value)
      fail($sformatf("read together with a write returned %h, expected the old %h",
                     axil_results[read_number].data, value));
    check_register(REG_CREDIT_BASE + 8'hC);
    axil_bready_percent = 100;
    axil_rready_percent = 100;

    // threshold 256: a lane takes a list only with an empty ring
    for (int l = 0; l < LANES; l++) write_register(REG_CREDIT_BASE + 8'(4 * l), 1);
    write_register(REG_CREDIT_BASE, 511);
    check_register(REG_CREDIT_BASE);
    write_register(REG_LANE_ENABLE, 32'h01);
    set_processors(MODE_STREAM, 2, 100, SHRINK_RANDOM);
    memory_latency_min = 10;
    memory_latency_max = 40;
    model.empty_ring_check[0] = 1;
    for (int i = 0; i < 6; i++) send_list(rng.range(9, 30), 0);
    wait_drained(3000);
    model.empty_ring_check[0] = 0;

    // threshold 0 gives a list to a lane with no free line
    write_register(REG_CREDIT_BASE, 1);
    processor_read_percent[0] = 0;
    processor_shrink_policy[0] = SHRINK_NEVER;
    send_list(2048, 1);
    while (!(model.ar_expected_total == 0 && memory_pending.size() == 0 && !beat_valid && lane_visible(0) == RING_LINES))
      tick();
    send_list(8, 1);
    tick(200);
    if (model.lists_popped != model.lists_expected - 1) fail("lane 0 took a list with no free line at threshold 1");
    write_register(REG_CREDIT_BASE, 0);
    tick(60);
    if (model.lists_popped != model.lists_expected) fail("lane 0 did not take a list at threshold 0");
    if (model.ar_expected_total != 1) fail("a line was requested for a lane with no free line slot");
    processor_read_percent[0] = 100;
    processor_shrink_policy[0] = SHRINK_AT_ONCE;
    wait_drained(3000);
    write_register(REG_CREDIT_BASE, 1);
    check_all_registers();
  endtask

  // ---------------------------------------------------------------------------
  // Run resets
  // ---------------------------------------------------------------------------

  // Offers a transfer on every input port from the first cycle after a reset
  task automatic offer_everything();
    offer_after_reset = 1;
    stray_first = 1;
    for (int l = 0; l < LANES; l++) begin
      probe_read[l] = 1;
      probe_read_offset[l] = rng.below(2048);
      probe_shrink[l] = 1;
      probe_shrink_lines[l] = rng.below(257);
    end
    send_list(rng.chance(50) ? 0 : rng.range(1, 40), 0);
  endtask

  task automatic offer_done();
    int waited;
    waited = 0;
    while (waited < 200) begin
      bit busy;
      busy = stray_first || frontier_queue.size() > 0;
      for (int l = 0; l < LANES; l++) busy = busy || probe_read[l] || probe_shrink[l];
      if (!busy) break;
      tick();
      waited++;
    end
    if (waited >= 200) begin
      fail($sformatf("an access offered after reset was never taken: stray beat %0d, descriptors %0d", stray_first,
                     frontier_queue.size()));
      for (int l = 0; l < LANES; l++)
        if (probe_read[l] || probe_shrink[l]) $display("  lane %0d: read %0d shrink %0d", l, probe_read[l], probe_shrink[l]);
    end
    offer_after_reset = 0;
  endtask

  task automatic traffic(int lists);
    for (int i = 0; i < lists; i++) send_list(rng.range(0, 90), rng.chance(40));
  endtask

  task automatic run_resets();
    int read_number;
    int write_number;
    watchdog_cycles = 24000;
    start_run(1);
    set_processors(MODE_STREAM, 2, 90, SHRINK_RANDOM);
    memory_latency_min = 10;
    memory_latency_max = 200;

    // rst_n alone at its minimum length, with every tag outstanding and
    // responses waiting, accesses offered during it and right after it
    memory_hold = 1;
    traffic(40);
    for (int i = 0; i < 6; i++) send_list(400, 1);
    wait_tags_busy(TAGS, 3000);
    memory_hold = 0;
    memory_latency_min = 1;
    tick(2);
    offer_in_reset = 1;
    offer_everything();
    read_number = axil_post(0, REG_DROPPED_BEATS, 0, 0, 0);
    frontier_queue.delete();
    core_reset(CORE_RESET_MIN);
    offer_in_reset = 0;
    axil_wait(read_number);
    read_number = axil_post(0, REG_DROPPED_BEATS, 0, 0, 0);
    send_list(rng.range(1, 40), 0);
    offer_done();
    check_read(read_number, REG_DROPPED_BEATS);
    memory_latency_min = 10;
    traffic(60);
    wait_drained(8000);
    check_all_registers();

    // rst_n in every cycle of a register transfer
    for (int d = 0; d < 12; d++) begin
      write_number = axil_post(1, REG_CREDIT_BASE + 8'(4 * (d % 8)), 32'(rng.range(0, 300)), 4'hF, d % 3);
      read_number = axil_post(0, REG_LANE_ENABLE, 0, 0, 0);
      traffic(3);
      tick(d);
      core_reset(CORE_RESET_MIN + d % 3);
      axil_wait(write_number);
      axil_wait(read_number);
      if (!axil_results[write_number].done || !axil_results[read_number].done)
        fail($sformatf("register transfer lost to rst_n asserted %0d cycles into it", d));
      check_register(REG_CREDIT_BASE + 8'(4 * (d % 8)));
      check_register(REG_LANE_ENABLE);
    end
    wait_drained(4000);
    check_all_registers();

    // axil_rst_n alone at its minimum length in mid-traffic, with a write
    // abandoned, then the lanes enabled again from the first cycle
    traffic(80);
    tick(150);
    write_number = axil_post(1, REG_CREDIT_BASE + 8'h4, 32'h9, 4'hF, 1);
    tick(3);
    axil_reset(AXIL_RESET_MIN);
    write_number = axil_post(1, REG_LANE_ENABLE, 32'hFF, 4'hF, 0);
    offer_after_reset = 1;
    axil_wait(write_number);
    offer_after_reset = 0;
    wait_drained(8000);
    check_all_registers();

    // both together, in mid-traffic, at their minimum lengths
    traffic(80);
    tick(200);
    offer_in_reset = 1;
    offer_everything();
    frontier_queue.delete();
    both_resets(CORE_RESET_MIN, AXIL_RESET_MIN);
    offer_in_reset = 0;
    write_number = axil_post(1, REG_LANE_ENABLE, 32'hFF, 4'hF, 2);
    send_list(rng.range(1, 40), 0);
    offer_done();
    axil_wait(write_number);
    traffic(30);
    wait_drained(8000);
    check_all_registers();

    // test mode: the synchronizers are bypassed and the lane gates are open,
    // and both resets still act
    test_mode = 1;
    traffic(30);
    tick(100);
    axil_reset(AXIL_RESET_MIN);
    check_register(REG_LANE_ENABLE);
    write_register(REG_LANE_ENABLE, 32'hFF);
    frontier_queue.delete();
    core_reset(CORE_RESET_MIN);
    traffic(30);
    wait_drained(6000);
    check_all_registers();
    test_mode = 0;
    core_reset(CORE_RESET_MIN);

    // each reset alone again, longer, with the other domain busy
    for (int k = 0; k < 3; k++) begin
      traffic(40);
      tick(rng.range(50, 300));
      if (k == 1) begin
        axil_reset(rng.range(AXIL_RESET_MIN, 20));
        write_register(REG_LANE_ENABLE, 32'hFF, 4'hF, k);
      end else begin
        frontier_queue.delete();
        core_reset(rng.range(CORE_RESET_MIN, 20));
      end
      traffic(20);
      wait_drained(8000);
      check_all_registers();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Run xcheck
  // ---------------------------------------------------------------------------

  // Short run for the four-state simulator: after reset no control output
  // may be unknown while random traffic flows.
  task automatic run_xcheck();
    watchdog_cycles = 4000;
    start_run(1);
    set_processors(MODE_STREAM, 2, 80, SHRINK_RANDOM);
    memory_latency_min = 4;
    memory_latency_max = 60;
    memory_stray_left = 4;
    traffic(30);
    wait_drained(3000);
    check_all_registers();
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    #(0.5);
    $display("run %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "workload":     run_workload();
      "latency":      run_latency();
      "ooo_errors":   run_ooo_errors();
      "hub":          run_hub();
      "short_lists":  run_short_lists();
      "lane_disable": run_lane_disable();
      "shrink_race":  run_shrink_race();
      "regs":         run_regs();
      "resets":       run_resets();
      "xcheck":       run_xcheck();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
