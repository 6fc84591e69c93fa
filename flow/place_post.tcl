# ------------------------------------------------------------------------------
# place_post.tcl
# Setup repair on the placement, reports and DEF
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/reports.tcl

# The flow repairs timing only after the clock tree. A setup pass here gives
# the placement's own slack, with ideal clocks, before the tree is judged.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage place
