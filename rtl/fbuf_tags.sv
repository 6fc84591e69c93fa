// -----------------------------------------------------------------------------
// fbuf_tags.sv
// Free-tag bitmap, outstanding tags and tag table
// -----------------------------------------------------------------------------

module fbuf_tags
  import fbuf_pkg::*;
(
  input  logic                clk,
  input  logic                reset,

  // Offer to the splitter
  output logic                offer_valid,
  output logic [TAG_BITS-1:0] offer_tag,
  input  logic                offer_take,

  // Table write
  input  logic                write,
  input  logic [TAG_BITS-1:0] write_tag,
  input  tag_entry_t          write_entry,

  // Tag shown on ARVALID
  input  logic                shown,
  input  logic [TAG_BITS-1:0] shown_tag,

  // Lookup from the fill path
  input  logic                lookup_valid,
  input  logic [TAG_BITS-1:0] lookup_tag,
  output logic                lookup_hit,
  output tag_entry_t          lookup_entry,
  output logic                dropped,

  output logic [8:0]          tags_in_use
);

  localparam int unsigned TAGS = 1 << TAG_BITS;

  logic [TAGS-1:0]     free_map;
  logic [TAGS-1:0]     outstanding;
  logic [TAGS-1:0]     claim_mask;
  logic [TAGS-1:0]     release_mask;
  logic [TAGS-1:0]     show_mask;
  logic                release_hit;

  // Find-first tree, one level a tag bit
  logic                node_any   [TAG_BITS+1][TAGS];
  logic [TAG_BITS-1:0] node_index [TAG_BITS+1][TAGS];
  logic                found;
  logic [TAG_BITS-1:0] found_tag;

  // Offer queue
  logic [1:0]          offer_count;
  logic [TAG_BITS-1:0] offer_queue [2];
  logic                load;
  logic [1:0]          load_position;

  // Table RAMs
  logic [63:0]         read_word [2];
  logic                read_select;

  // ---------------------------------------------------------------------------
  // Free tag search
  // ---------------------------------------------------------------------------

  always_comb begin
    for (int n = 0; n < TAGS; n++) begin
      node_any[0][n]   = free_map[n];
      node_index[0][n] = '0;
    end
    for (int level = 1; level <= TAG_BITS; level++) begin
      for (int n = 0; n < TAGS; n++) begin
        if (n < (TAGS >> level)) begin
          node_any[level][n]   = node_any[level-1][2*n] | node_any[level-1][2*n+1];
          node_index[level][n] = node_any[level-1][2*n] ? node_index[level-1][2*n]
                                                        : node_index[level-1][2*n+1] | TAG_BITS'(1 << (level - 1));
        end else begin
          node_any[level][n]   = 1'b0;
          node_index[level][n] = '0;
        end
      end
    end
  end

  assign found     = node_any[TAG_BITS][0];
  assign found_tag = node_index[TAG_BITS][0];

  // ---------------------------------------------------------------------------
  // Offer queue
  // ---------------------------------------------------------------------------

  // Two tags are held ready. The refill depends only on registered state, and
  // the splitter's take only shifts the queue.
  assign load          = found & (offer_count != 2'd2);
  assign load_position = offer_count - {1'b0, offer_take};
  assign offer_valid   = offer_count != 2'd0;
  assign offer_tag     = offer_queue[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      offer_count <= 2'd0;
    end else begin
      offer_count <= offer_count + {1'b0, load} - {1'b0, offer_take};
    end
  end

  always_ff @(posedge clk) begin
    if (load && load_position == 2'd0) begin
      offer_queue[0] <= found_tag;
    end else if (offer_take) begin
      offer_queue[0] <= offer_queue[1];
    end
    if (load && load_position == 2'd1) begin
      offer_queue[1] <= found_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Tag state
  // ---------------------------------------------------------------------------

  // A tag is free, offered, written to the table, or outstanding. It becomes
  // outstanding only from the first cycle ARVALID shows it, because a beat
  // with its ID before then is stray and must leave the tag and its entry
  // alone. The bit is looked up in the cycle after the R handshake, so it
  // holds every show up to and including the handshake cycle.
  //
  // The beat of an outstanding tag clears it in its lookup cycle, so a second
  // beat with the same ID in the next cycle is dropped. A show wins over a
  // release of the same tag, since that release comes from a stray beat.
  assign release_hit = lookup_valid & outstanding[lookup_tag];

  for (genvar t = 0; t < TAGS; t++) begin : gen_tag
    assign claim_mask[t]   = load & (found_tag == TAG_BITS'(t));
    assign release_mask[t] = lookup_valid & (lookup_tag == TAG_BITS'(t));
    assign show_mask[t]    = shown & (shown_tag == TAG_BITS'(t));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      free_map    <= '1;
      outstanding <= '0;
      tags_in_use <= 9'd0;
    end else begin
      free_map    <= (free_map & ~claim_mask) | (release_mask & outstanding);
      outstanding <= (outstanding & ~release_mask) | show_mask;
      tags_in_use <= tags_in_use + {8'd0, shown} - {8'd0, release_hit};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_hit <= 1'b0;
      dropped    <= 1'b0;
    end else begin
      lookup_hit <= release_hit;
      dropped    <= lookup_valid & ~outstanding[lookup_tag];
    end
  end

  // ---------------------------------------------------------------------------
  // Tag table
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < 2; k++) begin : gen_ram
    fbuf_tag_ram u_ram (
      .clk           (clk),
      .write         (write & (write_tag[TAG_BITS-1] == 1'(k))),
      .write_address (write_tag[TAG_BITS-2:0]),
      .write_data    ({{(64 - TAG_ENTRY_BITS){1'b0}}, write_entry}),
      .read          (lookup_valid & (lookup_tag[TAG_BITS-1] == 1'(k))),
      .read_address  (lookup_tag[TAG_BITS-2:0]),
      .read_data     (read_word[k])
    );
  end

  always_ff @(posedge clk) begin
    read_select <= lookup_tag[TAG_BITS-1];
  end

  assign lookup_entry = read_select ? read_word[1][TAG_ENTRY_BITS-1:0] : read_word[0][TAG_ENTRY_BITS-1:0];

endmodule
