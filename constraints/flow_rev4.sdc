# ------------------------------------------------------------------------------
# flow_rev4.sdc
# Layout constraints of revision 4: revision 1's, then revision 2's limits
# ------------------------------------------------------------------------------

# Revision 4 is laid out with the late change's hold uncertainty and slew limit
# from the start, so the layout constraints are revision 1's followed by the
# late change's file, in the order in which sign-off reads its modes. test_mode
# now also reaches the clock gates of the banks, the register file ports and
# the list entries, which keep the three cycles that flow.sdc gives it.
set constraints_dir [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints_dir clocks.sdc]] && [info exists ::env(CONSTRAINTS_DIR)]} {
    set constraints_dir $::env(CONSTRAINTS_DIR)
}

source [file join $constraints_dir flow.sdc]
source [file join $constraints_dir late_change.sdc]
