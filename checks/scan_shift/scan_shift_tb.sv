// -----------------------------------------------------------------------------
// scan_shift_tb.sv
// Two patterns shifted through every scan chain
// -----------------------------------------------------------------------------

`timescale 1ns/1ps

module scan_shift_tb;

  `include "chains.svh"

  localparam time PERIOD = 4ns;

  // ---------------------------------------------------------------------------
  // Block in shift mode
  // ---------------------------------------------------------------------------

  logic                scan_clk = 1'b0;
  logic [CHAINS-1:0]   scan_in  = '0;
  wire  [CHAINS-1:0]   scan_out;

  always #(PERIOD / 2) scan_clk = ~scan_clk;

  // Both clock pins carry the shift clock. Every other input is held at 0,
  // and the resets are released, although no scan flop has an asynchronous
  // reset.
  tempest_fbuf dut (
    .clk               (scan_clk),
    .axil_clk          (scan_clk),
    .rst_n             (1'b1),
    .axil_rst_n        (1'b1),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .fr_valid          ('0),
    .fr_vertex         ('0),
    .fr_offset         ('0),
    .fr_degree         ('0),
    .fr_ready          (),
    .m_axi_arready     ('0),
    .m_axi_arvalid     (),
    .m_axi_araddr      (),
    .m_axi_arid        (),
    .m_axi_arlen       (),
    .m_axi_arsize      (),
    .m_axi_arburst     (),
    .m_axi_rvalid      ('0),
    .m_axi_rready      (),
    .m_axi_rid         ('0),
    .m_axi_rdata       ('0),
    .m_axi_rresp       ('0),
    .m_axi_rlast       ('0),
    .lane_list_valid   (),
    .lane_list_ready   ('0),
    .lane_list_vertex  (),
    .lane_list_slot    (),
    .lane_rd_valid     ('0),
    .lane_rd_ready     (),
    .lane_rd_offset    ('0),
    .lane_rdata_valid  (),
    .lane_rdata        (),
    .lane_shrink_valid ('0),
    .lane_shrink_ready (),
    .lane_shrink_lines ('0),
    .lane_visible_lines(),
    .s_axil_awvalid    ('0),
    .s_axil_awready    (),
    .s_axil_awaddr     ('0),
    .s_axil_wvalid     ('0),
    .s_axil_wready     (),
    .s_axil_wdata      ('0),
    .s_axil_wstrb      ('0),
    .s_axil_bvalid     (),
    .s_axil_bready     ('0),
    .s_axil_bresp      (),
    .s_axil_arvalid    ('0),
    .s_axil_arready    (),
    .s_axil_araddr     ('0),
    .s_axil_rvalid     (),
    .s_axil_rready     ('0),
    .s_axil_rdata      (),
    .s_axil_rresp      ()
  );

  // ---------------------------------------------------------------------------
  // Patterns
  // ---------------------------------------------------------------------------

  // The first pattern is 0011 repeated, at a different phase in each chain.
  // The second is a pseudo-random sequence of a different seed in each
  // chain, so that a chain that reaches another chain's output is caught
  // even where the two are of equal length.
  logic [15:0] lfsr [CHAINS];

  function automatic logic first_pattern(int chain, int cycle);
    return 1'((cycle + chain) >> 1);
  endfunction

  function automatic logic second_pattern(int chain);
    logic bit_out;
    bit_out = lfsr[chain][0];
    lfsr[chain] = (lfsr[chain] >> 1) ^ (bit_out ? 16'hB400 : 16'h0000);
    return bit_out;
  endfunction

  // ---------------------------------------------------------------------------
  // Shift and compare
  // ---------------------------------------------------------------------------

  logic sent [CHAINS][$];
  int   errors [CHAINS];
  int   compared [CHAINS];

  initial begin
    int longest;
    int phase;
    int cycles;
    int failed;
    logic expected;

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 16'h9E37 + 1);
      errors[chain] = 0;
      compared[chain] = 0;
    end
    phase  = longest + 16;
    cycles = 2 * phase + longest;
    $display("shifting %0d cycles: %0d of the first pattern, %0d of the second, %0d of flush",
             cycles, phase, phase, longest);

    // A bit is driven while the clock is low, enters on the next rising
    // edge, and leaves a chain of length L after its L-th rising edge.
    for (int cycle = 1; cycle <= cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic value;
        if (cycle <= phase) begin
          value = first_pattern(chain, cycle);
        end else if (cycle <= 2 * phase) begin
          value = second_pattern(chain);
        end else begin
          value = 1'b0;
        end
        scan_in[chain] = value;
        sent[chain].push_back(value);
      end

      @(posedge scan_clk);
      @(negedge scan_clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          expected = sent[chain][cycle - CHAIN_LENGTH[chain]] ^ CHAIN_INVERTS[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            errors[chain]++;
            if (errors[chain] <= 3) begin
              $display("chain %0d, cycle %0d: scan_out is %b, expected %b", chain, cycle,
                       scan_out[chain], expected);
            end
          end
        end
      end
    end

    // Results
    failed = 0;
    $display("%5s %6s %9s %9s %7s", "chain", "flops", "output", "compared", "errors");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("%5d %6d %9s %9d %7d", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverted" : "true", compared[chain], errors[chain]);
      if (errors[chain] != 0 || compared[chain] < 2 * phase) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("%0d of %0d chains failed to shift", failed, CHAINS);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
