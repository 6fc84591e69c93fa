// -----------------------------------------------------------------------------
// fbuf_intake.sv
// Frontier port and descriptor queue
// -----------------------------------------------------------------------------

module fbuf_intake
  import fbuf_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,

  input  logic                   fr_valid,
  output logic                   fr_ready,
  input  logic [VERTEX_BITS-1:0] fr_vertex,
  input  logic [OFFSET_BITS-1:0] fr_offset,
  input  logic [DEGREE_BITS-1:0] fr_degree,

  output logic                   head_valid,
  output logic [VERTEX_BITS-1:0] head_vertex,
  output logic [OFFSET_BITS-1:0] head_offset,
  output logic [DEGREE_BITS-1:0] head_degree,
  input  logic                   head_take
);

  localparam int unsigned DESCRIPTOR_BITS = VERTEX_BITS + OFFSET_BITS + DEGREE_BITS;
  localparam int unsigned HALF_BITS       = DESCRIPTOR_BITS / 2;

  logic                       port_valid;
  logic [DESCRIPTOR_BITS-1:0] port_descriptor;
  logic [4:0]                 write_pointer;
  logic [4:0]                 read_pointer;
  logic [5:0]                 stored;
  logic [5:0]                 stored_next;
  logic                       read_issue;
  logic [DESCRIPTOR_BITS-1:0] read_descriptor;

  // ---------------------------------------------------------------------------
  // Port register
  // ---------------------------------------------------------------------------

  // fr_ready looks one descriptor ahead, because the one in the port register
  // is not yet counted in the queue.
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      fr_ready   <= 1'b0;
    end else begin
      port_valid <= fr_valid & fr_ready;
      fr_ready   <= stored_next <= 6'd30;
    end
  end

  always_ff @(posedge clk) begin
    port_descriptor <= {fr_vertex, fr_offset, fr_degree};
  end

  // ---------------------------------------------------------------------------
  // Queue pointers
  // ---------------------------------------------------------------------------

  // The RAM output register is the queue head. A read is issued when the head
  // is empty or taken, and only for a word written in an earlier cycle.
  assign read_issue  = (stored != 6'd0) & (~head_valid | head_take);
  assign stored_next = stored + {5'd0, port_valid} - {5'd0, read_issue};

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= 5'd0;
      read_pointer  <= 5'd0;
      stored        <= 6'd0;
      head_valid    <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {4'd0, port_valid};
      read_pointer  <= read_pointer + {4'd0, read_issue};
      stored        <= stored_next;
      if (read_issue | head_take) begin
        head_valid <= read_issue;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Queue RAMs
  // ---------------------------------------------------------------------------

  for (genvar k = 0; k < 2; k++) begin : gen_ram
    fbuf_queue_ram u_ram (
      .clk           (clk),
      .write         (port_valid),
      .write_address (write_pointer),
      .write_data    (port_descriptor[HALF_BITS*k +: HALF_BITS]),
      .read          (read_issue),
      .read_address  (read_pointer),
      .read_data     (read_descriptor[HALF_BITS*k +: HALF_BITS])
    );
  end

  assign {head_vertex, head_offset, head_degree} = read_descriptor;

endmodule
