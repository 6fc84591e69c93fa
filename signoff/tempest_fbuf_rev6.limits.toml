# ------------------------------------------------------------------------------
# tempest_fbuf_rev6.limits.toml
# Specification limits of Tempest-FBUF revision 6, the area and clock recovery
# respin of revision 5's function
# ------------------------------------------------------------------------------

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

# The late change holds from revision 2 on: 120 ps on data nets and 10 ps of
# hold uncertainty in every mode.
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

# Revision 6 takes the outline of revisions 3 to 5 (1.3:1, die 95,940 um2)
[[goal]]
figure = "die_area_um2"
max    = 96000

# ------------------------------------------------------------------------------
# Area and power of the recovery respin
# ------------------------------------------------------------------------------

# Revision 5 keeps revision 4's layout (run SO17): 106,991 cells placed in
# 14,436.4 um2 from 68,564 synthesized, drawing 228.4 mW. That layout added
# 30,580 timing repair cells and 6,191 hold cells (Tempest-FBUF Specification,
# section 17.7). Revision 6 takes back at least a third of the
# repair and hold growth, in cells and in area.

# Standard-cell area, spare cells included
[[goal]]
figure = "cell_area_um2"
max    = 13500

# Standard cells as placed
[[goal]]
figure = "placed_cells"
max    = 95000

# Workload power, the specification's 4 mW and 1.5 mW a macro included
[[goal]]
figure = "power_mw"
max    = 225
