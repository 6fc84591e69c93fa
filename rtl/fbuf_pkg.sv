// -----------------------------------------------------------------------------
// fbuf_pkg.sv
// Shared sizes, edge format and tag entry
// -----------------------------------------------------------------------------

package fbuf_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int unsigned VERTEX_BITS = 31;
  localparam int unsigned OFFSET_BITS = 40;
  localparam int unsigned DEGREE_BITS = 21;
  localparam int unsigned LINE_BITS   = OFFSET_BITS - 3;
  localparam int unsigned TAG_BITS    = 8;
  localparam int unsigned SLOT_BITS   = 8;
  localparam int unsigned POINTER_BITS = SLOT_BITS + 1;
  localparam int unsigned LANE_BITS   = 4;
  localparam int unsigned EDGE_WIDTH  = 64;
  localparam int unsigned FILL_WIDTH  = 8 * EDGE_WIDTH;

  // ---------------------------------------------------------------------------
  // Edge record
  // ---------------------------------------------------------------------------

  localparam logic [EDGE_WIDTH-1:0] NULL_EDGE = 64'hFFFF_FFFE_0000_0000;
  localparam logic [VERTEX_BITS-1:0] NULL_NEIGHBOR = 31'h7FFF_FFFF;

  // ---------------------------------------------------------------------------
  // Tag table entry
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [LANE_BITS-1:0] lane;
    logic [SLOT_BITS-1:0] slot;
    logic [2:0]           first;
    logic [2:0]           last;
    logic                 last_line;
  } tag_entry_t;

  localparam int unsigned TAG_ENTRY_BITS = $bits(tag_entry_t);

endpackage
