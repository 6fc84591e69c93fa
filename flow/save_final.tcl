# ------------------------------------------------------------------------------
# save_final.tcl
# Final reports and DEF
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/reports.tcl
save_stage final
