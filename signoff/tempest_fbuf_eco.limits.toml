# ------------------------------------------------------------------------------
# tempest_fbuf_eco.limits.toml
# Revision 2 limits: hold uncertainty and slew tightened
# ------------------------------------------------------------------------------

# Every bar of revision 1's locked limits, unchanged, but two from the late
# change: hold uncertainty 0.010 ns on every clock entry and max_slew_ns 0.120.

kind  = "block"
kit   = "asap7"
cells = 156000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# ------------------------------------------------------------------------------
# Macro power for static IR drop
# ------------------------------------------------------------------------------

[power]
macro_mw.fakeram_256x128    = 4.0
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeregfile_32x46  = 1.5

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

[timing]
max_slew_ns = 0.120

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.709
uncertainty_ns = [0.010, 0.021]

[[timing.clock]]
name           = "axil_clk"
modes          = ["func"]
period_ns      = 1.418
uncertainty_ns = [0.010, 0.021]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 4.0
uncertainty_ns = [0.010, 0.021]

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

[[timing.port]]
name      = "lane_*"
modes     = ["func"]
input_ns  = [0.0, 0.460]
output_ns = [0.0, 0.460]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "m_axi_*"
modes     = ["func"]
input_ns  = [0.0, 0.320]
output_ns = [0.0, 0.320]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "fr_*"
modes     = ["func"]
input_ns  = [0.0, 0.280]
output_ns = [0.0, 0.280]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name      = "s_axil_*"
modes     = ["func"]
input_ns  = [0.0, 0.640]
output_ns = [0.0, 0.640]
driver    = "BUFx4_ASAP7_75t_R"
load_ff   = 4

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 4

# ------------------------------------------------------------------------------
# Throughput and latency
# ------------------------------------------------------------------------------

[[goal]]
figure = "bench_lane_edges_per_kcycle"
min    = 880

[[goal]]
figure = "bench_read_latency_cycles"
max    = 5

[[goal]]
figure = "bench_fill_latency_cycles"
max    = 6

# ------------------------------------------------------------------------------
# Outline, frozen with the RTL
# ------------------------------------------------------------------------------

# Rectangle of 1.3:1 at 60% starting utilization, as laid out at RTL freeze
# (die 95,940 um2)
[[goal]]
figure = "die_area_um2"
max    = 96000
