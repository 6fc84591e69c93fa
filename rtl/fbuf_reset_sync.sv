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
  // Built from kit cells and kept as written, because synthesis otherwise
  // merges the select into a gate with a redundant term on reset_n, which
  // leaves the raw reset reaching the pipeline registers with test_mode at 0.
  logic reset_raw;
  logic functional;

  INVx1_ASAP7_75t_R u_bypass_reset (
    .A (reset_n),
    .Y (reset_raw)
  );

  INVx1_ASAP7_75t_R u_bypass_select (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_R u_bypass_mux (
    .A1 (test_mode),
    .A2 (reset_raw),
    .B1 (functional),
    .B2 (reset_sync),
    .Y  (reset_chosen)
  );

  // One register a consumer, so that each copy is placed by its unit and the
  // fan-out from the synchronizer stays inside one cycle.
  always_ff @(posedge clk) begin
    reset <= {COPIES{reset_chosen}};
  end

endmodule
