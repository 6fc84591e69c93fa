# ------------------------------------------------------------------------------
# tempest_fbuf.toml
# Sign-off configuration of the Tempest-FBUF block
# ------------------------------------------------------------------------------

include = "signoff/tempest_fbuf.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/tempest_fbuf.v"
def   = "build/flow/final/tempest_fbuf.def"
gds   = "build/flow/final/tempest_fbuf.gds"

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
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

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
