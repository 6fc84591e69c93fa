# ------------------------------------------------------------------------------
# tempest_fbuf_rev6.toml
# Sign-off configuration of Tempest-FBUF revision 6, the area and clock recovery
# respin of revision 5's function
# ------------------------------------------------------------------------------

include = "signoff/tempest_fbuf_rev6.limits.toml"
design  = "build/rev6/design.json"

# axil_clk is a divide-by-two of the tile clock whose rising edges coincide
# with every other clk edge, so the crossings between them are timed.
related_clocks = [["clk", "axil_clk"]]

# A run on a saved copy of a layout sets these with -D.
[vars]
synth_netlist = "build/rev6/synth/tempest_fbuf.v"
final         = "build/rev6/flow/final"
base          = "build/rev5/final"

[files]
synth = "$synth_netlist"
def   = "$final/tempest_fbuf.def"
gds   = "$final/tempest_fbuf.gds"

# ------------------------------------------------------------------------------
# Frozen outline and pins
# ------------------------------------------------------------------------------

# Revision 6 is laid out afresh from its own netlist, on revision 5's outline
# and with revision 5's pins and pin order, so that it drops into the tile
# unchanged. Macros, clock tree, grid, placement, spare cells and routing are
# its own.
[frozen]
start = "$base/tempest_fbuf.def"
keep  = ["ports", "pins", "pin_order", "outline"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc", "constraints/late_change.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc", "constraints/late_change.sdc"]

# ------------------------------------------------------------------------------
# Shift-mode port budgets
# ------------------------------------------------------------------------------

# The specification's own choice for scan shift: 40% of the 4 ns period on
# every port, since the tester drives and samples the block on scan_clk.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 1.6]
output_ns = [0.0, 1.6]

# ------------------------------------------------------------------------------
# Clocks and crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "axil_rst_n"]
modes  = ["func"]
reason = "asynchronous reset inputs, each through a two-flop synchronizer of its own domain"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are inserted by the layout flow; the RTL has only the ports"

# ------------------------------------------------------------------------------
# Structure
# ------------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axi_arlen", "m_axi_arsize", "m_axi_arburst", "m_axi_araddr[0]", "m_axi_araddr[1]",
          "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]", "m_axi_araddr[5]",
          "s_axil_bresp[0]", "s_axil_rresp[0]"]
reason = "AXI4 fields that the protocol fixes for one 64-byte beat (ARLEN 0, ARSIZE 6, INCR, line-aligned address) and the low response bit, since the register slave answers only OKAY or SLVERR"

[[allow]]
what   = "unread_input"
names  = ["m_axi_rlast", "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
          "m_axi_rdata[32]", "m_axi_rdata[96]", "m_axi_rdata[160]", "m_axi_rdata[224]",
          "m_axi_rdata[288]", "m_axi_rdata[352]", "m_axi_rdata[416]", "m_axi_rdata[480]"]
reason = "RLAST is always set for single beats, register addresses are word-aligned, and the block writes the end-of-list flag of every record itself"

# The scan ports carry no function in the functional mode, where scan_en is 0.
# They keep a budget of 40% of the core period there, the specification's own
# choice, so that the scan paths stay timed and hold-repaired in both modes.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.284]
output_ns = [0.0, 0.284]

# ------------------------------------------------------------------------------
# Extra bench
# ------------------------------------------------------------------------------

# Each lane disabled while exactly 16 of its lines (and 15, 17 and 32) are
# allocated and their fills held back, then read after its enable returns. The
# locked bench never disables a lane at that count with fills in flight, so a
# stuck bit of the splitter's allocated-lines hold term survived its mutants.
# Revision 5's copy also enables one list's lane again through axil_rst_n
# alone and expects the new reset values. Revision 6 takes it unchanged with
# revision 5's sources.
[[extra_bench]]
top      = "fbuf_lane_hold_tb"
files    = ["build/rev6/src/tb/lane_hold_tb.sv"]
plusargs = ["+lanes=0f", "+lanes=f0 +seed=3"]
