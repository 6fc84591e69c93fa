// -----------------------------------------------------------------------------
// miter.sv
// Revision 5's scoreboard against revision 6's, from reset
// -----------------------------------------------------------------------------

module scoreboard_miter
  import fbuf_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 set_valid,
  input  logic [SLOT_BITS-1:0] set_slot
);

  localparam int unsigned SLOTS = 1 << SLOT_BITS;

  logic [POINTER_BITS-1:0] head_golden;
  logic [POINTER_BITS-1:0] head_candidate;
  logic [4:0]              advance_golden;
  logic [4:0]              advance_candidate;
  logic [SLOTS-1:0]        done_golden;
  logic [SLOTS-1:0]        done_candidate;
  logic [SLOTS-1:0]        onehot_golden;
  logic [SLOTS-1:0]        onehot_candidate;
  logic                    first   = 1'b1;
  logic                    started = 1'b0;

  golden_scoreboard u_golden (
    .clk          (clk),
    .reset        (reset),
    .set_valid    (set_valid),
    .set_slot     (set_slot),
    .head         (head_golden),
    .state_done   (done_golden),
    .state_onehot (onehot_golden),
    .advance      (advance_golden)
  );

  candidate_scoreboard u_candidate (
    .clk          (clk),
    .reset        (reset),
    .set_valid    (set_valid),
    .set_slot     (set_slot),
    .head         (head_candidate),
    .state_done   (done_candidate),
    .state_onehot (onehot_candidate),
    .advance      (advance_candidate)
  );

  // Both start from the lane's reset; before it their state is arbitrary
  always_ff @(posedge clk) begin
    first <= 1'b0;
    if (reset) begin
      started <= 1'b1;
    end
  end

  always_comb begin
    if (first) begin
      assume (reset);
    end
  end

  // The ports agree in every cycle after the first reset. The state
  // relation (equal done bits and pointers, and revision 5's one-hot head
  // equal to the decode of its pointer) makes the proof inductive.
  always_comb begin
    if (started) begin
      assert (head_golden == head_candidate);
      assert (advance_golden == advance_candidate);
      assert (done_golden == done_candidate);
      assert (onehot_golden == onehot_candidate);
      assert (onehot_golden == (SLOTS'(1) << head_golden[SLOT_BITS-1:0]));
    end
  end

endmodule
