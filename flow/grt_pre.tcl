# ------------------------------------------------------------------------------
# grt_pre.tcl
# Routing layers and repair cells of the global route stage
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/routing_layers.tcl
source $::env(FLOW_SCRIPTS)/repair_cells.tcl
