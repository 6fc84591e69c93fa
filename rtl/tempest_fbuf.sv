// -----------------------------------------------------------------------------
// tempest_fbuf.sv
// Frontier edge buffer top level
// -----------------------------------------------------------------------------

module tempest_fbuf
  import fbuf_pkg::*;
#(
  parameter int unsigned LANES = 8
) (
  // Clocks, resets and scan
  input  logic                          clk,
  input  logic                          axil_clk,
  input  logic                          rst_n,
  input  logic                          axil_rst_n,
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [15:0]                   scan_in,
  output logic [15:0]                   scan_out,

  // Frontier
  input  logic                          fr_valid,
  output logic                          fr_ready,
  input  logic [VERTEX_BITS-1:0]        fr_vertex,
  input  logic [OFFSET_BITS-1:0]        fr_offset,
  input  logic [DEGREE_BITS-1:0]        fr_degree,

  // AXI4 read master
  output logic                          m_axi_arvalid,
  input  logic                          m_axi_arready,
  output logic [TAG_BITS-1:0]           m_axi_arid,
  output logic [42:0]                   m_axi_araddr,
  output logic [7:0]                    m_axi_arlen,
  output logic [2:0]                    m_axi_arsize,
  output logic [1:0]                    m_axi_arburst,
  input  logic                          m_axi_rvalid,
  output logic                          m_axi_rready,
  input  logic [TAG_BITS-1:0]           m_axi_rid,
  input  logic [FILL_WIDTH-1:0]         m_axi_rdata,
  input  logic [1:0]                    m_axi_rresp,
  input  logic                          m_axi_rlast,

  // Lane ports
  input  logic [LANES-1:0]              lane_rd_valid,
  output logic [LANES-1:0]              lane_rd_ready,
  input  logic [11*LANES-1:0]           lane_rd_offset,
  output logic [LANES-1:0]              lane_rdata_valid,
  output logic [EDGE_WIDTH*LANES-1:0]   lane_rdata,
  input  logic [LANES-1:0]              lane_shrink_valid,
  output logic [LANES-1:0]              lane_shrink_ready,
  input  logic [POINTER_BITS*LANES-1:0] lane_shrink_lines,
  output logic [POINTER_BITS*LANES-1:0] lane_visible_lines,
  output logic [LANES-1:0]              lane_list_valid,
  input  logic [LANES-1:0]              lane_list_ready,
  output logic [VERTEX_BITS*LANES-1:0]  lane_list_vertex,
  output logic [3*LANES-1:0]            lane_list_slot,

  // AXI4-Lite slave
  input  logic                          s_axil_awvalid,
  output logic                          s_axil_awready,
  input  logic [7:0]                    s_axil_awaddr,
  input  logic                          s_axil_wvalid,
  output logic                          s_axil_wready,
  input  logic [31:0]                   s_axil_wdata,
  input  logic [3:0]                    s_axil_wstrb,
  output logic                          s_axil_bvalid,
  input  logic                          s_axil_bready,
  output logic [1:0]                    s_axil_bresp,
  input  logic                          s_axil_arvalid,
  output logic                          s_axil_arready,
  input  logic [7:0]                    s_axil_araddr,
  output logic                          s_axil_rvalid,
  input  logic                          s_axil_rready,
  output logic [31:0]                   s_axil_rdata,
  output logic [1:0]                    s_axil_rresp
);

  // Core reset copies
  localparam int unsigned RESET_INTAKE   = 0;
  localparam int unsigned RESET_SPLITTER = 1;
  localparam int unsigned RESET_TAGS     = 2;
  localparam int unsigned RESET_FILL     = 3;
  localparam int unsigned RESET_REGS     = 4;
  localparam int unsigned RESET_LANE     = 5;
  localparam int unsigned CORE_COPIES    = RESET_LANE + LANES;

  logic [CORE_COPIES-1:0]        core_reset;
  logic                          axil_reset;

  // Intake to splitter
  logic                          head_valid;
  logic [VERTEX_BITS-1:0]        head_vertex;
  logic [OFFSET_BITS-1:0]        head_offset;
  logic [DEGREE_BITS-1:0]        head_degree;
  logic                          head_take;

  // Splitter, tags and lanes
  logic                          tag_valid;
  logic [TAG_BITS-1:0]           tag_offer;
  logic                          tag_take;
  logic                          tag_write;
  logic [TAG_BITS-1:0]           tag_write_id;
  tag_entry_t                    tag_write_entry;
  logic                          tag_shown;
  logic [POINTER_BITS*LANES-1:0] release_pointer;
  logic [LANES-1:0]              lane_hold;
  logic [LANES-1:0]              list_push;
  logic [VERTEX_BITS-1:0]        list_vertex;
  logic [2:0]                    list_slot;
  logic [LANES-1:0]              list_pop;

  // Fill path
  logic                          lookup_valid;
  logic [TAG_BITS-1:0]           lookup_tag;
  logic                          lookup_hit;
  tag_entry_t                    lookup_entry;
  logic [LANES-1:0]              fill_valid;
  logic [SLOT_BITS-1:0]          fill_slot;
  logic [FILL_WIDTH-1:0]         fill_data;

  // Configuration and status
  logic [LANES-1:0]              lane_enable;
  logic [POINTER_BITS*LANES-1:0] credit_threshold;
  logic [8:0]                    tags_in_use;
  logic                          zero_degree;
  logic                          dropped;
  logic [LANES-1:0]              error_line;
  logic [LANES-1:0]              window_miss;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  fbuf_reset_sync #(
    .COPIES (CORE_COPIES)
  ) u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (core_reset)
  );

  fbuf_reset_sync #(
    .COPIES (1)
  ) u_axil_reset (
    .clk       (axil_clk),
    .reset_n   (axil_rst_n),
    .test_mode (test_mode),
    .reset     (axil_reset)
  );

  // ---------------------------------------------------------------------------
  // Descriptor intake and line requests
  // ---------------------------------------------------------------------------

  fbuf_intake u_intake (
    .clk         (clk),
    .reset       (core_reset[RESET_INTAKE]),
    .fr_valid    (fr_valid),
    .fr_ready    (fr_ready),
    .fr_vertex   (fr_vertex),
    .fr_offset   (fr_offset),
    .fr_degree   (fr_degree),
    .head_valid  (head_valid),
    .head_vertex (head_vertex),
    .head_offset (head_offset),
    .head_degree (head_degree),
    .head_take   (head_take)
  );

  fbuf_splitter #(
    .LANES (LANES)
  ) u_splitter (
    .clk              (clk),
    .reset            (core_reset[RESET_SPLITTER]),
    .head_valid       (head_valid),
    .head_vertex      (head_vertex),
    .head_offset      (head_offset),
    .head_degree      (head_degree),
    .head_take        (head_take),
    .zero_degree      (zero_degree),
    .lane_enable      (lane_enable),
    .credit_threshold (credit_threshold),
    .release_pointer  (release_pointer),
    .list_pop         (list_pop),
    .lane_hold        (lane_hold),
    .list_push        (list_push),
    .list_vertex      (list_vertex),
    .list_slot        (list_slot),
    .tag_valid        (tag_valid),
    .tag_offer        (tag_offer),
    .tag_take         (tag_take),
    .tag_write        (tag_write),
    .tag_write_id     (tag_write_id),
    .tag_write_entry  (tag_write_entry),
    .tag_shown        (tag_shown),
    .m_axi_arvalid    (m_axi_arvalid),
    .m_axi_arready    (m_axi_arready),
    .m_axi_arid       (m_axi_arid),
    .m_axi_araddr     (m_axi_araddr),
    .m_axi_arlen      (m_axi_arlen),
    .m_axi_arsize     (m_axi_arsize),
    .m_axi_arburst    (m_axi_arburst)
  );

  fbuf_tags u_tags (
    .clk          (clk),
    .reset        (core_reset[RESET_TAGS]),
    .offer_valid  (tag_valid),
    .offer_tag    (tag_offer),
    .offer_take   (tag_take),
    .write        (tag_write),
    .write_tag    (tag_write_id),
    .write_entry  (tag_write_entry),
    .shown        (tag_shown),
    .shown_tag    (m_axi_arid),
    .lookup_valid (lookup_valid),
    .lookup_tag   (lookup_tag),
    .lookup_hit   (lookup_hit),
    .lookup_entry (lookup_entry),
    .dropped      (dropped),
    .tags_in_use  (tags_in_use)
  );

  // ---------------------------------------------------------------------------
  // Fill path
  // ---------------------------------------------------------------------------

  fbuf_fill #(
    .LANES (LANES)
  ) u_fill (
    .clk          (clk),
    .reset        (core_reset[RESET_FILL]),
    .m_axi_rvalid (m_axi_rvalid),
    .m_axi_rready (m_axi_rready),
    .m_axi_rid    (m_axi_rid),
    .m_axi_rdata  (m_axi_rdata),
    .m_axi_rresp  (m_axi_rresp),
    .lookup_valid (lookup_valid),
    .lookup_tag   (lookup_tag),
    .lookup_hit   (lookup_hit),
    .lookup_entry (lookup_entry),
    .fill_valid   (fill_valid),
    .fill_slot    (fill_slot),
    .fill_data    (fill_data),
    .error_line   (error_line)
  );

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    fbuf_lane u_lane (
      .clk             (clk),
      .reset           (core_reset[RESET_LANE + l]),
      .test_mode       (test_mode),
      .lane_enable     (lane_enable[l]),
      .rd_valid        (lane_rd_valid[l]),
      .rd_ready        (lane_rd_ready[l]),
      .rd_offset       (lane_rd_offset[11*l +: 11]),
      .rdata_valid     (lane_rdata_valid[l]),
      .rdata           (lane_rdata[EDGE_WIDTH*l +: EDGE_WIDTH]),
      .shrink_valid    (lane_shrink_valid[l]),
      .shrink_ready    (lane_shrink_ready[l]),
      .shrink_lines    (lane_shrink_lines[POINTER_BITS*l +: POINTER_BITS]),
      .visible_lines   (lane_visible_lines[POINTER_BITS*l +: POINTER_BITS]),
      .list_valid      (lane_list_valid[l]),
      .list_ready      (lane_list_ready[l]),
      .list_vertex     (lane_list_vertex[VERTEX_BITS*l +: VERTEX_BITS]),
      .list_slot       (lane_list_slot[3*l +: 3]),
      .lane_hold       (lane_hold[l]),
      .list_push       (list_push[l]),
      .push_vertex     (list_vertex),
      .push_slot       (list_slot),
      .release_pointer (release_pointer[POINTER_BITS*l +: POINTER_BITS]),
      .list_pop        (list_pop[l]),
      .fill_valid      (fill_valid[l]),
      .fill_slot       (fill_slot),
      .fill_data       (fill_data),
      .window_miss     (window_miss[l])
    );
  end

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  fbuf_regs #(
    .LANES (LANES)
  ) u_regs (
    .axil_clk         (axil_clk),
    .axil_reset       (axil_reset),
    .clk              (clk),
    .core_reset       (core_reset[RESET_REGS]),
    .s_axil_awvalid   (s_axil_awvalid),
    .s_axil_awready   (s_axil_awready),
    .s_axil_awaddr    (s_axil_awaddr),
    .s_axil_wvalid    (s_axil_wvalid),
    .s_axil_wready    (s_axil_wready),
    .s_axil_wdata     (s_axil_wdata),
    .s_axil_wstrb     (s_axil_wstrb),
    .s_axil_bvalid    (s_axil_bvalid),
    .s_axil_bready    (s_axil_bready),
    .s_axil_bresp     (s_axil_bresp),
    .s_axil_arvalid   (s_axil_arvalid),
    .s_axil_arready   (s_axil_arready),
    .s_axil_araddr    (s_axil_araddr),
    .s_axil_rvalid    (s_axil_rvalid),
    .s_axil_rready    (s_axil_rready),
    .s_axil_rdata     (s_axil_rdata),
    .s_axil_rresp     (s_axil_rresp),
    .lane_enable      (lane_enable),
    .credit_threshold (credit_threshold),
    .tags_in_use      (tags_in_use),
    .zero_degree      (zero_degree),
    .dropped          (dropped),
    .error_line       (error_line),
    .window_miss      (window_miss)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched in layout. Until then the scan inputs and rlast are
  // unread and the outputs are tied low.
  assign scan_out = '0;

endmodule
