# ------------------------------------------------------------------------------
# save_floorplan.tcl
# Floorplan reports and DEF
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/reports.tcl
save_stage floorplan
