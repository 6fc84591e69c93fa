# ------------------------------------------------------------------------------
# save_route.tcl
# Detailed route reports and DEF
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/reports.tcl
save_stage route
