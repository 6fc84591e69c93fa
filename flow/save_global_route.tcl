# ------------------------------------------------------------------------------
# save_global_route.tcl
# Global route reports
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/reports.tcl
save_stage global_route
