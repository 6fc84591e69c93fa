# ------------------------------------------------------------------------------
# place_scan.tcl
# Revision 6: scan chains and scan enable tree, then the spare cells
# ------------------------------------------------------------------------------

# The chains are stitched over the scan flops first, so the spare flip-flops
# stay out of them.
source $::env(FLOW_SCRIPTS)/scan_chains.tcl
source $::env(REV6_SCRIPTS)/scan_enable.tcl
source $::env(REV6_SCRIPTS)/spares.tcl
