// -----------------------------------------------------------------------------
// fbuf_splitter.sv
// List contexts, lane assignment and line requests
// -----------------------------------------------------------------------------

module fbuf_splitter
  import fbuf_pkg::*;
#(
  parameter int unsigned LANES = 8
) (
  input  logic                          clk,
  input  logic                          reset,

  // Descriptor queue head
  input  logic                          head_valid,
  input  logic [VERTEX_BITS-1:0]        head_vertex,
  input  logic [OFFSET_BITS-1:0]        head_offset,
  input  logic [DEGREE_BITS-1:0]        head_degree,
  output logic                          head_take,
  output logic                          zero_degree,

  // Configuration
  input  logic [LANES-1:0]              lane_enable,
  input  logic [POINTER_BITS*LANES-1:0] credit_threshold,

  // Lanes
  input  logic [POINTER_BITS*LANES-1:0] release_pointer,
  input  logic [LANES-1:0]              list_pop,
  output logic [LANES-1:0]              lane_hold,
  output logic [LANES-1:0]              list_push,
  output logic [VERTEX_BITS-1:0]        list_vertex,
  output logic [2:0]                    list_slot,

  // Tag allocator
  input  logic                          tag_valid,
  input  logic [TAG_BITS-1:0]           tag_offer,
  output logic                          tag_take,
  output logic                          tag_write,
  output logic [TAG_BITS-1:0]           tag_write_id,
  output tag_entry_t                    tag_write_entry,
  output logic                          tag_shown,

  // AXI4 read address channel
  output logic                          m_axi_arvalid,
  input  logic                          m_axi_arready,
  output logic [TAG_BITS-1:0]           m_axi_arid,
  output logic [OFFSET_BITS+2:0]        m_axi_araddr,
  output logic [7:0]                    m_axi_arlen,
  output logic [2:0]                    m_axi_arsize,
  output logic [1:0]                    m_axi_arburst
);

  localparam int unsigned COUNT_BITS = DEGREE_BITS - 2;
  localparam int unsigned AR_DEPTH   = 3;

  typedef struct packed {
    logic [TAG_BITS-1:0]  tag;
    logic [LINE_BITS-1:0] line;
  } request_t;

  function automatic logic [LANE_BITS-1:0] round_robin(
    input logic [LANES-1:0]     request,
    input logic [LANE_BITS-1:0] last
  );
    logic found;
    round_robin = '0;
    found       = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (!found && request[l] && (LANE_BITS'(l) > last)) begin
        found       = 1'b1;
        round_robin = LANE_BITS'(l);
      end
    end
    for (int l = 0; l < LANES; l++) begin
      if (!found && request[l]) begin
        found       = 1'b1;
        round_robin = LANE_BITS'(l);
      end
    end
  endfunction

  // List contexts
  logic                       context_active    [LANES];
  logic [LINE_BITS-1:0]       context_line      [LANES];
  logic [COUNT_BITS-1:0]      context_remaining [LANES];
  logic [2:0]                 context_first     [LANES];
  logic [2:0]                 context_last_slot [LANES];
  logic                       context_last      [LANES];

  // Lane accounting
  logic [POINTER_BITS-1:0]    alloc             [LANES];
  logic [POINTER_BITS-1:0]    lines_now         [LANES];
  logic [POINTER_BITS-1:0]    lines_used        [LANES];
  logic [POINTER_BITS:0]      credit_need       [LANES];
  logic                       slot_free         [LANES];
  logic                       credit_ok         [LANES];
  logic [5:0]                 list_count        [LANES];

  // Descriptor decode
  logic                       head_zero;
  logic [DEGREE_BITS:0]       last_edge;
  logic [COUNT_BITS-1:0]      head_lines_less_one;

  // Assignment
  logic [LANES-1:0]           assign_request;
  logic                       assign_found;
  logic [LANE_BITS-1:0]       assign_lane;
  logic [LANE_BITS-1:0]       assign_last;
  logic [LANES-1:0]           assign_hit;

  // Issue
  logic [LANES-1:0]           issue_request;
  logic                       issue_found;
  logic [LANE_BITS-1:0]       issue_lane;
  logic [LANE_BITS-1:0]       issue_last;
  logic [LANES-1:0]           issue_hit;
  logic [LINE_BITS-1:0]       issue_line;
  tag_entry_t                 issue_entry;
  logic                       ar_space;

  // Tag write stage
  logic                       stage_valid;
  request_t                   stage_request;
  tag_entry_t                 stage_entry;

  // Address queue
  logic [1:0]                 ar_count;
  logic [1:0]                 ar_count_next;
  logic                       ar_pop;
  logic [1:0]                 ar_push_position;
  request_t                   ar_queue [AR_DEPTH];

  // ---------------------------------------------------------------------------
  // Descriptor decode
  // ---------------------------------------------------------------------------

  // Lines of a list, less one, and the last slot of its last line. Only the
  // offset within the first line takes part, so the sum is 22 bits wide.
  assign head_zero           = head_degree == '0;
  assign last_edge           = {{(DEGREE_BITS-2){1'b0}}, head_offset[2:0]} + {1'b0, head_degree} - 1'b1;
  assign head_lines_less_one = last_edge[DEGREE_BITS:3];

  // ---------------------------------------------------------------------------
  // Lane accounting
  // ---------------------------------------------------------------------------

  // Lines in use are registered for the next cycle, counting this cycle's
  // issue. The release pointer can be one cycle old, which errs on the safe
  // side.
  for (genvar l = 0; l < LANES; l++) begin : gen_account
    assign lines_now[l]   = alloc[l] - release_pointer[POINTER_BITS*l +: POINTER_BITS];
    assign credit_need[l] = {1'b0, lines_used[l]} + {1'b0, credit_threshold[POINTER_BITS*l +: POINTER_BITS]};
    assign credit_ok[l]   = credit_need[l] <= 10'd256;
    assign slot_free[l]   = lines_used[l] != 9'd256;

    always_ff @(posedge clk) begin
      if (reset) begin
        alloc[l]      <= '0;
        lines_used[l] <= '0;
        list_count[l] <= 6'd0;
      end else begin
        alloc[l]      <= alloc[l] + {{(POINTER_BITS-1){1'b0}}, issue_hit[l]};
        lines_used[l] <= issue_hit[l] ? lines_now[l] + 1'b1 : lines_now[l];
        list_count[l] <= list_count[l] + {5'd0, assign_hit[l]} - {5'd0, list_pop[l]};
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane assignment
  // ---------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : gen_assign_request
    assign assign_request[l] = lane_enable[l] & ~context_active[l] & credit_ok[l] & (list_count[l] != 6'd32);
  end

  assign assign_found = |assign_request;
  assign assign_lane  = round_robin(assign_request, assign_last);
  assign head_take    = head_valid & (head_zero | assign_found);

  for (genvar l = 0; l < LANES; l++) begin : gen_assign_hit
    assign assign_hit[l] = head_valid & ~head_zero & assign_found & (assign_lane == LANE_BITS'(l));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      assign_last <= LANE_BITS'(LANES - 1);
      list_push   <= '0;
      zero_degree <= 1'b0;
    end else begin
      if (head_valid & ~head_zero & assign_found) begin
        assign_last <= assign_lane;
      end
      list_push   <= assign_hit;
      zero_degree <= head_valid & head_zero;
    end
  end

  always_ff @(posedge clk) begin
    list_vertex <= head_vertex;
    list_slot   <= head_offset[2:0];
  end

  // ---------------------------------------------------------------------------
  // List contexts
  // ---------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : gen_context
    always_ff @(posedge clk) begin
      if (reset) begin
        context_active[l] <= 1'b0;
      end else if (assign_hit[l]) begin
        context_active[l] <= 1'b1;
      end else if (issue_hit[l] & context_last[l]) begin
        context_active[l] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (assign_hit[l]) begin
        context_line[l]      <= head_offset[OFFSET_BITS-1:3];
        context_remaining[l] <= head_lines_less_one;
        context_first[l]     <= head_offset[2:0];
        context_last_slot[l] <= last_edge[2:0];
        context_last[l]      <= head_lines_less_one == '0;
      end else if (issue_hit[l]) begin
        context_line[l]      <= context_line[l] + 1'b1;
        context_remaining[l] <= context_remaining[l] - 1'b1;
        context_first[l]     <= 3'd0;
        context_last[l]      <= context_remaining[l] == COUNT_BITS'(1);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lane clock hold
  // ---------------------------------------------------------------------------

  // Registered from next-state terms, so it is valid in the cycle of the
  // state it reflects: a list context, a list entry on its way, or lines
  // allocated and not yet released. The old release pointer only keeps the
  // lane clock a cycle longer.
  for (genvar l = 0; l < LANES; l++) begin : gen_hold
    always_ff @(posedge clk) begin
      if (reset) begin
        lane_hold[l] <= 1'b0;
      end else begin
        lane_hold[l] <= assign_hit[l]
                      | (context_active[l] & ~(issue_hit[l] & context_last[l]))
                      | issue_hit[l]
                      | (lines_now[l] != '0);
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Line issue
  // ---------------------------------------------------------------------------

  // The address queue holds three requests, so one can be issued every cycle
  // while the interconnect accepts one every cycle.
  assign ar_space = ({1'b0, ar_count} + {2'b0, stage_valid}) <= 3'd2;

  for (genvar l = 0; l < LANES; l++) begin : gen_issue_request
    assign issue_request[l] = context_active[l] & slot_free[l];
  end

  assign issue_found = (|issue_request) & tag_valid & ar_space;
  assign issue_lane  = round_robin(issue_request, issue_last);
  assign tag_take    = issue_found;

  for (genvar l = 0; l < LANES; l++) begin : gen_issue_hit
    assign issue_hit[l] = issue_found & (issue_lane == LANE_BITS'(l));
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_last  <= LANE_BITS'(LANES - 1);
      stage_valid <= 1'b0;
    end else begin
      if (issue_found) begin
        issue_last <= issue_lane;
      end
      stage_valid <= issue_found;
    end
  end

  // The issuing lane is one-hot, so its context is picked by an AND-OR.
  always_comb begin
    issue_line  = '0;
    issue_entry = '0;
    for (int l = 0; l < LANES; l++) begin
      if (issue_hit[l]) begin
        issue_line            |= context_line[l];
        issue_entry.lane      |= LANE_BITS'(l);
        issue_entry.slot      |= alloc[l][SLOT_BITS-1:0];
        issue_entry.first     |= context_first[l];
        issue_entry.last      |= context_last[l] ? context_last_slot[l] : 3'd7;
        issue_entry.last_line |= context_last[l];
      end
    end
  end

  always_ff @(posedge clk) begin
    stage_request.tag  <= tag_offer;
    stage_request.line <= issue_line;
    stage_entry        <= issue_entry;
  end

  // ---------------------------------------------------------------------------
  // Tag table write
  // ---------------------------------------------------------------------------

  // The entry is written in the cycle the request enters the address queue,
  // so it is in the table before ARVALID shows the tag.
  assign tag_write       = stage_valid;
  assign tag_write_id    = stage_request.tag;
  assign tag_write_entry = stage_entry;

  // ---------------------------------------------------------------------------
  // Address queue
  // ---------------------------------------------------------------------------

  assign ar_pop           = m_axi_arvalid & m_axi_arready;
  assign ar_count_next    = ar_count + {1'b0, stage_valid} - {1'b0, ar_pop};
  assign ar_push_position = ar_count - {1'b0, ar_pop};

  // tag_shown marks the first cycle in which ARVALID shows a request, which
  // is when its tag becomes outstanding. A request reaches the head of an
  // empty queue, or behind a pop that leaves the queue not empty. The two
  // cases are written apart to keep ARREADY two gates from the flop.
  always_ff @(posedge clk) begin
    if (reset) begin
      ar_count      <= 2'd0;
      m_axi_arvalid <= 1'b0;
      tag_shown     <= 1'b0;
    end else begin
      ar_count      <= ar_count_next;
      m_axi_arvalid <= ar_count_next != 2'd0;
      tag_shown     <= (ar_count == 2'd0) ? stage_valid : ar_pop & (ar_count[1] | stage_valid);
    end
  end

  for (genvar i = 0; i < AR_DEPTH; i++) begin : gen_ar_entry
    request_t shifted;

    if (i + 1 < AR_DEPTH) begin : gen_shift
      assign shifted = ar_pop ? ar_queue[i+1] : ar_queue[i];
    end else begin : gen_last
      assign shifted = ar_queue[i];
    end

    always_ff @(posedge clk) begin
      ar_queue[i] <= (stage_valid && ar_push_position == 2'(i)) ? stage_request : shifted;
    end
  end

  assign m_axi_arid    = ar_queue[0].tag;
  assign m_axi_araddr  = {ar_queue[0].line, 6'd0};
  assign m_axi_arlen   = 8'd0;
  assign m_axi_arsize  = 3'd6;
  assign m_axi_arburst = 2'd1;

endmodule
