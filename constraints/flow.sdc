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
