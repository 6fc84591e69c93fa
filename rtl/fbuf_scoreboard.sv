// -----------------------------------------------------------------------------
// fbuf_scoreboard.sv
// Completion bitmap and head advance of a lane
// -----------------------------------------------------------------------------

module fbuf_scoreboard
  import fbuf_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,

  input  logic                    set_valid,
  input  logic [SLOT_BITS-1:0]    set_slot,

  output logic [POINTER_BITS-1:0] head,
  output logic [4:0]              advance
);

  localparam int unsigned SLOTS = 1 << SLOT_BITS;

  logic [SLOTS-1:0]        done;
  logic [SLOTS-1:0]        head_onehot;
  logic [SLOTS-1:0]        retire;
  logic [SLOTS-1:0]        head_onehot_next;
  logic [SLOTS-1:0]        set_mask;
  logic [3:0]              run;
  logic [POINTER_BITS-1:0] head_next;
  logic                    checking;

  // ---------------------------------------------------------------------------
  // Per-slot retire
  // ---------------------------------------------------------------------------

  // The head is kept one-hot, so each slot decides from its three lower
  // neighbours whether it lies in the run of up to four completed lines that
  // starts at the head. No rotator or wide adder sits on this path.
  for (genvar i = 0; i < SLOTS; i++) begin : gen_slot
    localparam int unsigned B1 = (i + SLOTS - 1) % SLOTS;
    localparam int unsigned B2 = (i + SLOTS - 2) % SLOTS;
    localparam int unsigned B3 = (i + SLOTS - 3) % SLOTS;

    assign retire[i] = done[i] & (head_onehot[i]
                                  | (head_onehot[B1] & done[B1])
                                  | (head_onehot[B2] & done[B2] & done[B1])
                                  | (head_onehot[B3] & done[B3] & done[B2] & done[B1]));

    assign head_onehot_next[i] = (head_onehot[i] & ~done[i]) | (retire[B1] & ~retire[i]);

    assign set_mask[i] = set_valid & (set_slot == SLOT_BITS'(i));
  end

  // ---------------------------------------------------------------------------
  // Advance count
  // ---------------------------------------------------------------------------

  // run[k] is set when the slot k places past the head has completed.
  for (genvar k = 0; k < 4; k++) begin : gen_run
    logic [SLOTS-1:0] ahead;

    assign ahead  = (done >> k) | (done << (SLOTS - k));
    assign run[k] = |(head_onehot & ahead);
  end

  assign advance[0] = ~run[0];
  assign advance[1] = run[0] & ~run[1];
  assign advance[2] = run[0] & run[1] & ~run[2];
  assign advance[3] = run[0] & run[1] & run[2] & ~run[3];
  assign advance[4] = run[0] & run[1] & run[2] & run[3];

  always_comb begin
    head_next = ({POINTER_BITS{advance[0]}} & head)
              | ({POINTER_BITS{advance[1]}} & (head + 9'd1))
              | ({POINTER_BITS{advance[2]}} & (head + 9'd2))
              | ({POINTER_BITS{advance[3]}} & (head + 9'd3))
              | ({POINTER_BITS{advance[4]}} & (head + 9'd4));
  end

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (reset) begin
      done        <= '0;
      head_onehot <= SLOTS'(1);
      head        <= '0;
    end else begin
      done        <= (done & ~retire) | set_mask;
      head_onehot <= head_onehot_next;
      head        <= head_next;
    end
  end

  // A fill lands only on a slot that is not yet complete, and the two forms
  // of the head agree. Checks start once a reset has been seen, since the
  // state before it is arbitrary.
  always_ff @(posedge clk) begin
    if (reset) begin
      checking <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checking && !reset) begin
      assert (!(set_valid && done[set_slot]));
      assert (head_onehot == (SLOTS'(1) << head[SLOT_BITS-1:0]));
    end
  end

endmodule
