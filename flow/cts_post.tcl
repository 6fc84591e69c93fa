# ------------------------------------------------------------------------------
# cts_post.tcl
# Bank clock taps, constraints on the built tree, repair
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/reports.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Bank clock taps
# ------------------------------------------------------------------------------

# Each lane's banks were on the output of the lane's clock gate, which now
# drives the top of the lane's tree. The banks go back on that net through one
# buffer of their own between them, one level above the flops.
set taps {}
dict for {name net_name} $::bank_clocks {
    dict lappend taps $net_name $name
}

set index 0
dict for {net_name names} $taps {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        utl::error FLW 951 "bank clock net $net_name is gone after the tree"
    }
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach name $names {
        set iterm [[$block findInst $name] findITerm clk]
        $iterm connect $net
        set box [$iterm getBBox]
        incr sum_x [$box xCenter]
        incr sum_y [$box yCenter]
        lappend pins [get_pins -of_objects [get_cells $name] -filter "name == clk"]
    }
    set x [expr {double($sum_x) / [llength $names] / $dbu}]
    set y [expr {double($sum_y) / [llength $names] / $dbu}]
    insert_buffer -buffer_cell $::env(CTS_BANK_BUFFER) -load_pins $pins -location [list $x $y] \
        -buffer_name bank_clock_[incr index] -net_name bank_clock_$index
}
utl::info FLW 952 "[dict size $::bank_clocks] bank clock pins on $index taps"

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers once the tree
# stands, so the constraints are read again.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_latency -include_internal_latency > $::env(FLOW_OUT)/reports/cts_latency.rpt
save_stage cts
