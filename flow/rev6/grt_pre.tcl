# ------------------------------------------------------------------------------
# grt_pre.tcl
# Revision 6: routing layers, repair cells and hold recovery of the global
# route stage
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/routing_layers.tcl
source $::env(REV6_SCRIPTS)/repair_cells.tcl

# The stage's timing repair is followed by the hold recovery of
# hold_recovery.tcl on the same global route parasitics, and by a design
# repair for any net whose driver now sees a hold cell's load and wire; the
# stage then legalizes and routes the changed nets again, as after its repair.
source $::env(REV6_SCRIPTS)/hold_recovery.tcl
if {[info commands ::rev6_stock_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::rev6_stock_repair_timing_helper
    proc ::repair_timing_helper {args} {
        ::rev6_stock_repair_timing_helper {*}$args
        hold_recovery
        repair_design_helper
    }
}
