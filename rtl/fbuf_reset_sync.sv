// -----------------------------------------------------------------------------
// fbuf_reset_sync.sv
// Reset synchronizer with test bypass and pipelined copies
// -----------------------------------------------------------------------------

module fbuf_reset_sync #(
  parameter int unsigned COPIES = 1
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              test_mode,
  output logic [COPIES-1:0] reset
);

  logic reset_meta;
  logic reset_sync;
  logic reset_chosen;

  // Synchronizer
  always_ff @(posedge clk) begin
    reset_meta <= ~reset_n;
    reset_sync <= reset_meta;
  end

  // Scan bypass
  assign reset_chosen = test_mode ? ~reset_n : reset_sync;

  // One register a consumer, so that each copy is placed by its unit and the
  // fan-out from the synchronizer stays inside one cycle.
  always_ff @(posedge clk) begin
    reset <= {COPIES{reset_chosen}};
  end

endmodule
