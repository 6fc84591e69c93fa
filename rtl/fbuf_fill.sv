// -----------------------------------------------------------------------------
// fbuf_fill.sv
// R channel capture, tag lookup and lane write
// -----------------------------------------------------------------------------

module fbuf_fill
  import fbuf_pkg::*;
#(
  parameter int unsigned LANES = 8
) (
  input  logic                  clk,
  input  logic                  reset,

  // AXI4 read data channel
  input  logic                  m_axi_rvalid,
  output logic                  m_axi_rready,
  input  logic [TAG_BITS-1:0]   m_axi_rid,
  input  logic [FILL_WIDTH-1:0] m_axi_rdata,
  input  logic [1:0]            m_axi_rresp,

  // Tag lookup
  output logic                  lookup_valid,
  output logic [TAG_BITS-1:0]   lookup_tag,
  input  logic                  lookup_hit,
  input  tag_entry_t            lookup_entry,

  // Lane write
  output logic [LANES-1:0]      fill_valid,
  output logic [SLOT_BITS-1:0]  fill_slot,
  output logic [FILL_WIDTH-1:0] fill_data,

  output logic [LANES-1:0]      error_line
);

  // Bit 32 of a record from memory is not kept, since the flag is rebuilt.
  localparam int unsigned KEPT_BITS = EDGE_WIDTH - 1;
  localparam int unsigned LINE_KEPT = 8 * KEPT_BITS;

  // Cycle 0 to 1, R register
  logic                  beat_valid;
  logic [TAG_BITS-1:0]   beat_tag;
  logic [LINE_KEPT-1:0]  beat_data;
  logic                  beat_error;

  // Cycle 1 to 2, tag lookup
  logic [LINE_KEPT-1:0]  lookup_data;
  logic                  lookup_error;

  // Cycle 2 to 3, line register
  logic                  line_valid;
  tag_entry_t            line_entry;
  logic [LINE_KEPT-1:0]  line_data;
  logic                  line_error;
  logic [7:0]            valid_mask;
  logic [7:0]            last_mask;

  // ---------------------------------------------------------------------------
  // R register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axi_rready <= 1'b0;
      beat_valid   <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
      beat_valid   <= m_axi_rvalid & m_axi_rready;
    end
  end

  always_ff @(posedge clk) begin
    beat_tag   <= m_axi_rid;
    beat_error <= m_axi_rresp != 2'b00;
  end

  for (genvar r = 0; r < 8; r++) begin : gen_beat
    always_ff @(posedge clk) begin
      beat_data[KEPT_BITS*r +: KEPT_BITS] <= {m_axi_rdata[EDGE_WIDTH*r+33 +: VERTEX_BITS], m_axi_rdata[EDGE_WIDTH*r +: 32]};
    end
  end

  // ---------------------------------------------------------------------------
  // Tag lookup
  // ---------------------------------------------------------------------------

  assign lookup_valid = beat_valid;
  assign lookup_tag   = beat_tag;

  always_ff @(posedge clk) begin
    lookup_data  <= beat_data;
    lookup_error <= beat_error;
  end

  // ---------------------------------------------------------------------------
  // Line register
  // ---------------------------------------------------------------------------

  // The tag fields are taken straight from the RAM output. Masking and lane
  // decode wait for the next cycle, since a RAM read followed by a die-wide
  // fan-out does not fit in one.
  always_ff @(posedge clk) begin
    if (reset) begin
      line_valid <= 1'b0;
    end else begin
      line_valid <= lookup_hit;
    end
  end

  always_ff @(posedge clk) begin
    line_entry <= lookup_entry;
    line_data  <= lookup_data;
    line_error <= lookup_error;
  end

  // ---------------------------------------------------------------------------
  // Null mask and end-of-list flag
  // ---------------------------------------------------------------------------

  assign valid_mask = ({8{~line_error}} & (8'hFF << line_entry.first) & (8'hFF >> (3'd7 - line_entry.last)));
  assign last_mask  = {8{line_entry.last_line}} & (8'd1 << line_entry.last);

  for (genvar r = 0; r < 8; r++) begin : gen_record
    logic [VERTEX_BITS-1:0] neighbor;
    logic [31:0]            weight;

    assign neighbor = line_data[KEPT_BITS*r+32 +: VERTEX_BITS];
    assign weight   = line_data[KEPT_BITS*r +: 32];

    assign fill_data[EDGE_WIDTH*r +: EDGE_WIDTH] = {valid_mask[r] ? neighbor : NULL_NEIGHBOR,
                                                    last_mask[r],
                                                    valid_mask[r] ? weight : 32'd0};
  end

  // ---------------------------------------------------------------------------
  // Lane decode
  // ---------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    assign fill_valid[l] = line_valid & (line_entry.lane == LANE_BITS'(l));
  end

  assign fill_slot = line_entry.slot;

  always_ff @(posedge clk) begin
    if (reset) begin
      error_line <= '0;
    end else begin
      error_line <= fill_valid & {LANES{line_error}};
    end
  end

endmodule
