# ------------------------------------------------------------------------------
# save_place.tcl
# Placement reports and DEF
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/reports.tcl
save_stage place
