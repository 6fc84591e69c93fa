// -----------------------------------------------------------------------------
// fbuf_regs.sv
// AXI4-Lite registers and status counters
// -----------------------------------------------------------------------------

module fbuf_regs
  import fbuf_pkg::*;
#(
  parameter int unsigned LANES = 8
) (
  input  logic                          axil_clk,
  input  logic                          axil_reset,
  input  logic                          clk,
  input  logic                          core_reset,

  // AXI4-Lite slave
  input  logic                          s_axil_awvalid,
  output logic                          s_axil_awready,
  input  logic [7:0]                    s_axil_awaddr,
  input  logic                          s_axil_wvalid,
  output logic                          s_axil_wready,
  input  logic [31:0]                   s_axil_wdata,
  input  logic [3:0]                    s_axil_wstrb,
  output logic                          s_axil_bvalid,
  input  logic                          s_axil_bready,
  output logic [1:0]                    s_axil_bresp,
  input  logic                          s_axil_arvalid,
  output logic                          s_axil_arready,
  input  logic [7:0]                    s_axil_araddr,
  output logic                          s_axil_rvalid,
  input  logic                          s_axil_rready,
  output logic [31:0]                   s_axil_rdata,
  output logic [1:0]                    s_axil_rresp,

  // Configuration
  output logic [LANES-1:0]              lane_enable,
  output logic [POINTER_BITS*LANES-1:0] credit_threshold,

  // Status events
  input  logic [8:0]                    tags_in_use,
  input  logic                          zero_degree,
  input  logic                          dropped,
  input  logic [LANES-1:0]              error_line,
  input  logic [LANES-1:0]              window_miss
);

  localparam int unsigned MAPPED_LANES = (LANES < 8) ? LANES : 8;

  // Write channel
  logic                    write_address_held;
  logic [5:0]              write_word;
  logic                    write_data_held;
  logic [31:0]             write_data;
  logic [3:0]              write_strobe;
  logic                    write_commit;
  logic                    write_address_held_next;
  logic                    write_data_held_next;
  logic                    bvalid_next;
  logic [31:0]             threshold_merged [MAPPED_LANES];

  // Read channel
  logic                    read_pending;
  logic [5:0]              read_word;
  logic                    rvalid_next;
  logic [31:0]             read_value;

  // Registers and counters
  logic [POINTER_BITS-1:0] threshold [LANES];
  logic                    zero_event;
  logic                    dropped_event;
  logic [LANES-1:0]        error_event;
  logic [LANES-1:0]        miss_event;
  logic [31:0]             zero_count;
  logic [31:0]             dropped_count;
  logic [31:0]             error_count [LANES];
  logic [31:0]             miss_count [LANES];

  // ---------------------------------------------------------------------------
  // Write channel
  // ---------------------------------------------------------------------------

  // AW and W are held until both are present. The register is written at the
  // next edge, which is also when B is raised.
  assign write_commit            = write_address_held & write_data_held;
  assign write_address_held_next = (write_address_held | (s_axil_awvalid & s_axil_awready)) & ~write_commit;
  assign write_data_held_next    = (write_data_held | (s_axil_wvalid & s_axil_wready)) & ~write_commit;
  assign bvalid_next             = write_commit | (s_axil_bvalid & ~s_axil_bready);

  always_ff @(posedge axil_clk) begin
    if (axil_reset) begin
      write_address_held <= 1'b0;
      write_data_held    <= 1'b0;
      s_axil_bvalid      <= 1'b0;
      s_axil_awready     <= 1'b0;
      s_axil_wready      <= 1'b0;
    end else begin
      write_address_held <= write_address_held_next;
      write_data_held    <= write_data_held_next;
      s_axil_bvalid      <= bvalid_next;
      s_axil_awready     <= ~write_address_held_next & ~bvalid_next & ~core_reset;
      s_axil_wready      <= ~write_data_held_next & ~bvalid_next & ~core_reset;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (s_axil_awvalid & s_axil_awready) begin
      write_word <= s_axil_awaddr[7:2];
    end
    if (s_axil_wvalid & s_axil_wready) begin
      write_data   <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  assign s_axil_bresp = 2'b00;

  // ---------------------------------------------------------------------------
  // Configuration registers
  // ---------------------------------------------------------------------------

  for (genvar l = 0; l < LANES; l++) begin : gen_enable
    always_ff @(posedge axil_clk) begin
      if (axil_reset) begin
        lane_enable[l] <= 1'b0;
      end else if (write_commit && write_word == 6'h00 && write_strobe[l/8]) begin
        lane_enable[l] <= write_data[l];
      end
    end
  end

  // Thresholds saturate at 256, counting every written byte and the bytes kept
  // from the present value.
  for (genvar l = 0; l < LANES; l++) begin : gen_threshold
    if (l < MAPPED_LANES) begin : gen_mapped
      assign threshold_merged[l] = {write_strobe[3] ? write_data[31:24] : 8'd0,
                                    write_strobe[2] ? write_data[23:16] : 8'd0,
                                    write_strobe[1] ? write_data[15:8]  : {7'd0, threshold[l][8]},
                                    write_strobe[0] ? write_data[7:0]   : threshold[l][7:0]};

      always_ff @(posedge axil_clk) begin
        if (axil_reset) begin
          threshold[l] <= 9'd1;
        end else if (write_commit && write_word == 6'(8 + l)) begin
          threshold[l] <= (threshold_merged[l] > 32'd256) ? 9'd256 : threshold_merged[l][8:0];
        end
      end
    end else begin : gen_unmapped
      assign threshold[l] = 9'd1;
    end

    assign credit_threshold[POINTER_BITS*l +: POINTER_BITS] = threshold[l];
  end

  // ---------------------------------------------------------------------------
  // Read channel
  // ---------------------------------------------------------------------------

  // The read value is taken at the edge after AR, from counters in the core
  // clock domain, over a timed path with no synchronizer.
  assign rvalid_next = read_pending | (s_axil_rvalid & ~s_axil_rready);

  always_ff @(posedge axil_clk) begin
    if (axil_reset) begin
      read_pending   <= 1'b0;
      s_axil_rvalid  <= 1'b0;
      s_axil_arready <= 1'b0;
    end else begin
      read_pending   <= s_axil_arvalid & s_axil_arready;
      s_axil_rvalid  <= rvalid_next;
      s_axil_arready <= ~(s_axil_arvalid & s_axil_arready) & ~rvalid_next & ~core_reset;
    end
  end

  always_ff @(posedge axil_clk) begin
    if (s_axil_arvalid & s_axil_arready) begin
      read_word <= s_axil_araddr[7:2];
    end
    if (read_pending) begin
      s_axil_rdata <= read_value;
    end
  end

  always_comb begin
    read_value = 32'd0;
    case (read_word)
      6'h00:   read_value[LANES-1:0] = lane_enable;
      6'h01:   read_value[3:0]       = 4'(LANES);
      6'h02:   read_value[8:0]       = tags_in_use;
      6'h03:   read_value            = zero_count;
      6'h04:   read_value            = dropped_count;
      default: read_value            = 32'd0;
    endcase
    for (int l = 0; l < MAPPED_LANES; l++) begin
      if (read_word == 6'(8 + l)) begin
        read_value = {23'd0, threshold[l]};
      end
      if (read_word == 6'(16 + l)) begin
        read_value = error_count[l];
      end
      if (read_word == 6'(24 + l)) begin
        read_value = miss_count[l];
      end
    end
  end

  assign s_axil_rresp = 2'b00;

  // ---------------------------------------------------------------------------
  // Status counters
  // ---------------------------------------------------------------------------

  // Events are registered here first, because they arrive from across the die.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      zero_event    <= 1'b0;
      dropped_event <= 1'b0;
      error_event   <= '0;
      miss_event    <= '0;
      zero_count    <= 32'd0;
      dropped_count <= 32'd0;
    end else begin
      zero_event    <= zero_degree;
      dropped_event <= dropped;
      error_event   <= error_line;
      miss_event    <= window_miss;
      zero_count    <= zero_count + {31'd0, zero_event};
      dropped_count <= dropped_count + {31'd0, dropped_event};
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : gen_counter
    always_ff @(posedge clk) begin
      if (core_reset) begin
        error_count[l] <= 32'd0;
        miss_count[l]  <= 32'd0;
      end else begin
        error_count[l] <= error_count[l] + {31'd0, error_event[l]};
        miss_count[l]  <= miss_count[l] + {31'd0, miss_event[l]};
      end
    end
  end

endmodule
