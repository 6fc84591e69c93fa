# ------------------------------------------------------------------------------
# flow.sdc
# Layout constraints, functional clocks with scan controls free
# ------------------------------------------------------------------------------

# The shared files lie beside this one. A copy of this file made elsewhere (the
# flow copies its SDC into its results) finds them through CONSTRAINTS_DIR.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir clocks.sdc]] && [info exists ::env(CONSTRAINTS_DIR)]} {
    set constraints_dir $::env(CONSTRAINTS_DIR)
}

# scan_en and test_mode have no case analysis here, so that the layout sees the
# shift paths at the core period and repairs their hold with the rest.
source [file join $constraints_dir clocks.sdc]
source [file join $constraints_dir environment.sdc]
source [file join $constraints_dir ports.sdc]

# ------------------------------------------------------------------------------
# Scan enable
# ------------------------------------------------------------------------------

# scan_en reaches every scan flop across the die and cannot settle in one core
# cycle. It only ever changes between a shift at scan_clk and a capture, and
# sign-off times it in the shift mode at the 4 ns scan period and holds it at 0
# in the functional mode. The layout therefore gives it three core cycles for
# setup (2127 ps, under the shift budget of 4000 - 1600 ps) and keeps hold on
# the launching edge. Both counts are in cycles of the capturing clock, since
# scan_en also reaches the axil_clk flops.
set_multicycle_path 3 -setup -end -from [get_ports scan_en]
set_multicycle_path 2 -hold -end -from [get_ports scan_en]

# test_mode is static in both modes, which sign-off holds by case analysis
# (0 in func, 1 in shift). It reaches the lane clock gates and the reset
# bypass only, and gets the same three cycles here.
set_multicycle_path 3 -setup -end -from [get_ports test_mode]
set_multicycle_path 2 -hold -end -from [get_ports test_mode]
