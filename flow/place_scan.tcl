# ------------------------------------------------------------------------------
# place_scan.tcl
# Scan chains and scan enable on the global placement
# ------------------------------------------------------------------------------

# The chains are stitched on the global placement with the pins in place, so
# each hop joins flops that stay neighbours, and the chains pull no flop away
# from its own logic during placement.
source $::env(FLOW_SCRIPTS)/scan_chains.tcl
source $::env(FLOW_SCRIPTS)/scan_enable.tcl
