# ------------------------------------------------------------------------------
# func.sdc
# Functional mode constraints
# ------------------------------------------------------------------------------

# The shared files lie beside this one. A copy of this file made elsewhere (the
# flow copies its SDC into its results) finds them through CONSTRAINTS_DIR.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir clocks.sdc]] && [info exists ::env(CONSTRAINTS_DIR)]} {
    set constraints_dir $::env(CONSTRAINTS_DIR)
}

source [file join $constraints_dir clocks.sdc]

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Scan flops load their functional data.
set_case_analysis 0 [get_ports scan_en]

# The lane clock gates follow their own enables and the reset synchronizers are
# in the reset paths.
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints_dir environment.sdc]
source [file join $constraints_dir ports.sdc]
