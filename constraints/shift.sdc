# ------------------------------------------------------------------------------
# shift.sdc
# Scan shift mode constraints
# ------------------------------------------------------------------------------

# The shared files lie beside this one. A copy of this file made elsewhere (the
# flow copies its SDC into its results) finds them through CONSTRAINTS_DIR.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir environment.sdc]] && [info exists ::env(CONSTRAINTS_DIR)]} {
    set constraints_dir $::env(CONSTRAINTS_DIR)
}

# ------------------------------------------------------------------------------
# Scan clock
# ------------------------------------------------------------------------------

# The tester drives one shift clock into both clock ports, so every flop of
# both domains shifts on scan_clk. The 20 ps of skew between the two clock
# pins is not added here, because no scan chain crosses between the two trees.
create_clock -name scan_clk -period 4000 [get_ports {clk axil_clk}]

set_clock_uncertainty -setup 21 [get_clocks scan_clk]
set_clock_uncertainty -hold  5  [get_clocks scan_clk]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Every scan flop loads its scan input.
set_case_analysis 1 [get_ports scan_en]

# The lane clock gates are forced open and the reset synchronizers are bypassed.
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints_dir environment.sdc]

# ------------------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------------------

# Every port but the clocks gets 40% of the shift period. The resets are plain
# inputs here, because the synchronizers are bypassed.
port_budget scan_clk  [all_inputs -no_clocks]  1600
port_budget scan_clk  [all_outputs]            1600
