// -----------------------------------------------------------------------------
// fbuf_lane.sv
// Lane banks, read pipeline, shrink and list queue
// -----------------------------------------------------------------------------

module fbuf_lane
  import fbuf_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    test_mode,
  input  logic                    lane_enable,

  // Read port
  input  logic                    rd_valid,
  output logic                    rd_ready,
  input  logic [10:0]             rd_offset,
  output logic                    rdata_valid,
  output logic [EDGE_WIDTH-1:0]   rdata,

  // Shrink port and window
  input  logic                    shrink_valid,
  output logic                    shrink_ready,
  input  logic [POINTER_BITS-1:0] shrink_lines,
  output logic [POINTER_BITS-1:0] visible_lines,

  // List port
  output logic                    list_valid,
  input  logic                    list_ready,
  output logic [VERTEX_BITS-1:0]  list_vertex,
  output logic [2:0]              list_slot,

  // Splitter
  input  logic                    lane_hold,
  input  logic                    list_push,
  input  logic [VERTEX_BITS-1:0]  push_vertex,
  input  logic [2:0]              push_slot,
  output logic [POINTER_BITS-1:0] release_pointer,
  output logic                    list_pop,

  // Fill path
  input  logic                    fill_valid,
  input  logic [SLOT_BITS-1:0]    fill_slot,
  input  logic [FILL_WIDTH-1:0]   fill_data,

  output logic                    window_miss
);

  localparam int unsigned LIST_BITS = VERTEX_BITS + 3;

  typedef struct packed {
    logic [SLOT_BITS-1:0]    slot;
    logic [2:0]              record;
    logic                    miss;
    logic [POINTER_BITS-1:0] base;
  } read_t;

  logic                    gated_clk;
  logic                    checking;
  logic                    gate_enable;

  // Port registers
  logic                    request_valid;
  logic [10:0]             request_offset;
  logic                    shrink_pending;
  logic [POINTER_BITS-1:0] shrink_request;

  // Window
  logic [POINTER_BITS-1:0] read_base;
  logic [4:0]              advance;
  logic [POINTER_BITS-1:0] window_lines;
  logic [POINTER_BITS:0]   shrink_difference;
  logic                    shrink_clamped;
  logic [POINTER_BITS-1:0] shrink_amount;
  logic [POINTER_BITS-1:0] head;
  logic [POINTER_BITS-1:0] base_shrunk;
  logic [POINTER_BITS-1:0] read_base_next;
  logic [POINTER_BITS-1:0] visible_less;
  logic [POINTER_BITS-1:0] visible_next;

  // Read pipeline
  read_t                   new_read;
  read_t                   skid [2];
  logic [1:0]              skid_count;
  logic [SLOT_BITS-1:0]    head_slot;
  logic [2:0]              head_record;
  logic                    head_miss;
  logic                    head_read_valid;
  logic                    issue;
  logic                    ready_next;
  logic [SLOT_BITS-1:0]    bank_address;
  logic [3:0]              bank_enable;
  logic [127:0]            bank_data [4];
  logic                    bank_valid;
  logic [2:0]              bank_record;
  logic                    bank_miss;
  logic [EDGE_WIDTH-1:0]   bank_edge;
  logic                    select_valid;
  logic                    select_miss;
  logic [EDGE_WIDTH-1:0]   select_data;

  // List queue
  logic [LIST_BITS-1:0]    list_memory [32];
  logic [4:0]              list_write_pointer;
  logic [4:0]              list_read_pointer;
  logic [5:0]              list_count;
  logic [LIST_BITS-1:0]    push_entry;
  logic [LIST_BITS-1:0]    head_entry;
  logic                    list_loaded;

  // ---------------------------------------------------------------------------
  // Clock gate
  // ---------------------------------------------------------------------------

  // The lane clock runs while anything inside the lane can still change: its
  // reset, its enable, what the splitter holds for it (a list context, a list
  // entry on its way, allocated lines, which cover every fill in flight), list
  // entries, and any read or shrink in the port registers or the pipeline.
  assign gate_enable = reset
                     | lane_enable
                     | lane_hold
                     | (list_count != 6'd0)
                     | request_valid
                     | (skid_count != 2'd0)
                     | bank_valid
                     | select_valid
                     | shrink_pending;

  fbuf_clock_gate u_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid  <= 1'b0;
      rd_ready       <= 1'b0;
      shrink_pending <= 1'b0;
      shrink_request <= '0;
      shrink_ready   <= 1'b0;
    end else begin
      request_valid  <= rd_valid & rd_ready;
      rd_ready       <= ready_next;
      shrink_pending <= shrink_valid & shrink_ready;
      shrink_request <= shrink_lines;
      shrink_ready   <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    request_offset <= rd_offset;
  end

  // ---------------------------------------------------------------------------
  // Window and shrink
  // ---------------------------------------------------------------------------

  fbuf_scoreboard u_scoreboard (
    .clk       (gated_clk),
    .reset     (reset),
    .set_valid (fill_valid),
    .set_slot  (fill_slot),
    .head      (head),
    .advance   (advance)
  );

  // A shrink is clamped to the window that the port shows in the cycle the
  // shrink leaves the port register. The clamp is the borrow of the same
  // subtraction, and a clamped shrink empties the window.
  assign shrink_amount     = shrink_pending ? shrink_request : 9'd0;
  assign shrink_difference = {1'b0, window_lines} - {1'b0, shrink_amount};
  assign shrink_clamped    = shrink_difference[POINTER_BITS];
  assign visible_less      = shrink_clamped ? 9'd0 : shrink_difference[POINTER_BITS-1:0];

  assign base_shrunk       = read_base + shrink_amount;
  assign read_base_next    = shrink_clamped ? head : base_shrunk;

  always_comb begin
    visible_next = ({POINTER_BITS{advance[0]}} & visible_less)
                 | ({POINTER_BITS{advance[1]}} & (visible_less + 9'd1))
                 | ({POINTER_BITS{advance[2]}} & (visible_less + 9'd2))
                 | ({POINTER_BITS{advance[3]}} & (visible_less + 9'd3))
                 | ({POINTER_BITS{advance[4]}} & (visible_less + 9'd4));
  end

  // The port copy drives only the pin. The lane copy feeds the window check
  // and the clamp, so the port register stays lightly loaded.
  always_ff @(posedge clk) begin
    if (reset) begin
      visible_lines <= '0;
      window_lines  <= '0;
    end else begin
      visible_lines <= visible_next;
      window_lines  <= visible_next;
    end
  end

  // The release pointer trails the read base until every read that may still
  // address a shrunk line has passed the bank stage. Reads are in order, so the
  // oldest waiting read holds the lowest base.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      read_base       <= '0;
      release_pointer <= '0;
    end else begin
      read_base       <= read_base_next;
      release_pointer <= (skid_count != 2'd0) ? skid[0].base : read_base;
    end
  end

  // ---------------------------------------------------------------------------
  // Read request
  // ---------------------------------------------------------------------------

  // A new read takes the base and window as they stand in its first cycle
  // in the lane, and keeps them through any stall.
  assign new_read.slot   = read_base[SLOT_BITS-1:0] + request_offset[10:3];
  assign new_read.record = request_offset[2:0];
  assign new_read.miss   = {1'b0, request_offset[10:3]} >= window_lines;
  assign new_read.base   = read_base;

  assign head_slot       = (skid_count != 2'd0) ? skid[0].slot : new_read.slot;
  assign head_record     = (skid_count != 2'd0) ? skid[0].record : new_read.record;
  assign head_miss       = (skid_count != 2'd0) ? skid[0].miss : new_read.miss;
  assign head_read_valid = (skid_count != 2'd0) | request_valid;
  assign issue           = head_read_valid & ~fill_valid;

  // Two skid entries let ready be registered. Ready falls when, with no read
  // leaving next cycle, a read taken now could not be held.
  assign ready_next = ({1'b0, skid_count} + {2'd0, request_valid} + {2'd0, rd_ready}) <= {2'd0, issue} + 3'd1;

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count + {1'b0, request_valid} - {1'b0, issue};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (issue || skid_count == 2'd0) begin
      skid[0] <= (skid_count == 2'd2) ? skid[1] : new_read;
    end
    if (issue || skid_count == 2'd1) begin
      skid[1] <= new_read;
    end
  end

  // Checks start once a reset has been seen, since the state before it is
  // arbitrary.
  always_ff @(posedge gated_clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (checking && !reset) begin
      assert (!(skid_count == 2'd2 && request_valid && !issue));
      assert (window_lines == head - read_base);
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  // A fill takes all four banks for its cycle, and the read waits.
  assign bank_address = fill_valid ? fill_slot : head_slot;

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    assign bank_enable[b] = fill_valid | (issue & (head_record[2:1] == 2'(b)));

    fbuf_bank_ram u_bank (
      .clk        (gated_clk),
      .enable     (bank_enable[b]),
      .write      (fill_valid),
      .address    (bank_address),
      .write_data (fill_data[128*b +: 128]),
      .read_data  (bank_data[b])
    );
  end

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      bank_valid   <= 1'b0;
      select_valid <= 1'b0;
    end else begin
      bank_valid   <= issue;
      select_valid <= bank_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    bank_record <= head_record;
    bank_miss   <= head_miss;
  end

  // ---------------------------------------------------------------------------
  // Edge select
  // ---------------------------------------------------------------------------

  assign bank_edge = bank_data[bank_record[2:1]][EDGE_WIDTH*bank_record[0] +: EDGE_WIDTH];

  always_ff @(posedge gated_clk) begin
    select_miss <= bank_miss;
    select_data <= bank_miss ? NULL_EDGE : bank_edge;
  end

  // ---------------------------------------------------------------------------
  // Output registers
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      rdata_valid <= 1'b0;
      window_miss <= 1'b0;
    end else begin
      rdata_valid <= select_valid;
      window_miss <= select_valid & select_miss;
    end
  end

  always_ff @(posedge clk) begin
    rdata <= select_data;
  end

  // ---------------------------------------------------------------------------
  // List queue
  // ---------------------------------------------------------------------------

  // The queue pops on the registered pop flag, a cycle after the transfer, so
  // lane_list_ready loads only the port registers at the south edge.
  assign push_entry = {push_vertex, push_slot};
  assign head_entry = (list_count == 6'd0) ? push_entry : list_memory[list_read_pointer];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      list_write_pointer <= 5'd0;
      list_read_pointer  <= 5'd0;
      list_count         <= 6'd0;
    end else begin
      list_write_pointer <= list_write_pointer + {4'd0, list_push};
      list_read_pointer  <= list_read_pointer + {4'd0, list_pop};
      list_count         <= list_count + {5'd0, list_push} - {5'd0, list_pop};
    end
  end

  always_ff @(posedge gated_clk) begin
    if (list_push) begin
      list_memory[list_write_pointer] <= push_entry;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (checking && !reset) begin
      assert (!(list_push && list_count == 6'd32));
      assert (!(list_pop && list_count == 6'd0));
    end
  end

  // ---------------------------------------------------------------------------
  // List port registers
  // ---------------------------------------------------------------------------

  // Valid falls after every transfer and stays low while the pop flag is set,
  // so the head is reloaded only once the queue has moved past the popped
  // entry. list_loaded is a copy of list_valid that drives the entry register
  // enables and leaves the port copy to the pin.
  always_ff @(posedge clk) begin
    if (reset) begin
      list_valid  <= 1'b0;
      list_loaded <= 1'b0;
      list_pop    <= 1'b0;
    end else begin
      list_valid  <= list_loaded ? ~list_ready : ~list_pop & (list_push | (list_count != 6'd0));
      list_loaded <= list_loaded ? ~list_ready : ~list_pop & (list_push | (list_count != 6'd0));
      list_pop    <= list_loaded & list_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!list_loaded) begin
      {list_vertex, list_slot} <= head_entry;
    end
  end

endmodule
