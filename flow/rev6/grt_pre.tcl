# ------------------------------------------------------------------------------
# grt_pre.tcl
# Revision 6: routing layers, repair cells and hold recovery of the global
# route stage
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/routing_layers.tcl
source $::env(REV6_SCRIPTS)/repair_cells.tcl

# Port budgets count from the register nearest the mean clock arrival, which
# the tree stage chose on the placement's estimate. After global routing that
# register can stand far from the mean: in trial K17 it came 62 ps ahead of
# the lane register that drove the worst lane output, which missed by 37.6 ps.
# The constraints are read again on the global
# route's parasitics before the stage's repair, as sign-off reads them on its
# own extraction, and the stage writes them for the later ones.
proc read_routed_constraints {} {
    set ::clock_tree_built 1
    source $::env(FLOW_SDC)
    unset_path_exceptions -hold -from [get_ports {rst_n axil_rst_n}]
    set_propagated_clock [all_clocks]
    estimate_parasitics -global_routing
}

# The stage's timing repair is followed by the hold recovery of
# hold_recovery.tcl on the same global route parasitics, by power recovery on
# the paths with slack, and by a design repair for any net whose driver now
# sees a hold cell's load and wire; the stage then legalizes and routes the
# changed nets again, as after its repair.
source $::env(REV6_SCRIPTS)/hold_recovery.tcl
if {[info commands ::rev6_stock_repair_timing_helper] eq ""} {
    rename ::repair_timing_helper ::rev6_stock_repair_timing_helper
    proc ::repair_timing_helper {args} {
        read_routed_constraints
        ::rev6_stock_repair_timing_helper {*}$args
        hold_recovery
        repair_timing -recover_power $::env(POWER_RECOVERY_PERCENT) -verbose
        repair_design_helper
    }
}
