# ------------------------------------------------------------------------------
# place_scan.tcl
# Revision 4: scan chains and scan enable tree, then the spare cells
# ------------------------------------------------------------------------------

# The chains are stitched over the scan flops first, so the spare flip-flops
# stay out of them.
source $::env(FLOW_SCRIPTS)/scan_chains.tcl
source $::env(FLOW_SCRIPTS)/scan_enable.tcl
source $::env(REV4_SCRIPTS)/spares.tcl
