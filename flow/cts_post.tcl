# ------------------------------------------------------------------------------
# cts_post.tcl
# Bank clock taps, clock balance, constraints on the tree, repair
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/reports.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Bank clock taps
# ------------------------------------------------------------------------------

# Each lane's banks were on the output of the lane's clock gate, which now
# drives the top of the lane's tree. The banks go back on that net through a
# strong buffer of their own, one level above the flops: the four clock pins
# load 25 fF each at the ends of 84 um columns.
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
# Scan chains by clock leaf
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/scan_reorder.tcl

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
# Register clock delayed to the core clock
# ------------------------------------------------------------------------------

# axil_clk and clk are timed against each other, and the small register tree
# reaches its flops far earlier than the core tree. Buffers at the root of the
# register tree make up the gap, so the crossings need no hold buffers.
proc mean_arrival {clock} {
    set pins [lsearch -all -inline -not -glob \
        [lmap pin [all_registers -clock $clock -clock_pins] {get_full_name $pin}] *u_macro*]
    set step [expr {max(1, [llength $pins] / 400)}]
    set sum 0.0
    set count 0
    for {set at 0} {$at < [llength $pins]} {incr at $step} {
        set sum [expr {$sum + [get_property [get_pins [lindex $pins $at]] arrival_max_rise]}]
        incr count
    }
    expr {$sum / $count}
}

set root  [get_full_name [get_nets -of_objects [get_ports axil_clk]]]
set gap   [expr {[mean_arrival clk] - [mean_arrival axil_clk]}]
set added 0
utl::info FLW 953 [format "axil_clk arrives %.1f ps ahead of clk" $gap]
while {$gap > 10 && $added < 40} {
    insert_buffer -buffer_cell $::env(CTS_DELAY_BUFFER) -net $root \
        -buffer_name axil_clk_delay_$added -net_name axil_clk_delay_$added
    incr added
    estimate_parasitics -placement
    set gap [expr {[mean_arrival clk] - [mean_arrival axil_clk]}]
}
utl::info FLW 954 [format "%d delay buffers on axil_clk, %.1f ps left" $added $gap]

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

report_clock_latency > $::env(FLOW_OUT)/reports/cts_latency.rpt
save_stage cts
