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
# drives the lane's tree. The banks are hung back on that tree at the buffer
# whose output runs closest to BANK_CLOCK_ADVANCE ahead of the lane's flops,
# through one tap buffer beside it (so the tree sees one small load) and a
# buffer of their own at each clock pin (25 fF at the end of an 84 um column).
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    expr {$time eq "" ? 0.0 : $time}
}

proc lane_tree {gate_net} {
    set buffers {}
    set sinks   {}
    set queue   [list $gate_net]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[string match clkbuf* [$inst getName]]} {
                lappend buffers $inst
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks [$inst getName]/CLK
            }
        }
    }
    list $buffers $sinks
}

set advance $::env(BANK_CLOCK_ADVANCE)
set taps {}
dict for {name net_name} $::bank_clocks {
    dict lappend taps $net_name $name
}

proc output_pin {iterm} {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# The net of the tree, among the gate's output and its buffers, whose arrival
# comes closest to the aim.
proc closest_net {gate_net buffers aim} {
    set best_net $gate_net
    set best [expr {abs([arrival [output_pin [$gate_net getFirstOutput]]] - $aim)}]
    foreach buffer $buffers {
        set gap [expr {abs([arrival [get_pins [$buffer getName]/Y]] - $aim)}]
        if {$gap < $best} {
            set best $gap
            set best_net [[$buffer findITerm Y] getNet]
        }
    }
    list $best_net $best
}

set index 0
set lanes {}
dict for {net_name names} $taps {
    set gate_net [$block findNet $net_name]
    if {$gate_net eq "NULL"} {
        utl::error FLW 951 "bank clock net $net_name is gone after the tree"
    }
    lassign [lane_tree $gate_net] buffers sinks

    set sum 0.0
    foreach sink $sinks {
        set sum [expr {$sum + [arrival [get_pins $sink]]}]
    }
    set aim [expr {$sum / max(1, [llength $sinks]) - $advance}]
    set tap_net [lindex [closest_net $gate_net $buffers $aim] 0]

    set pins {}
    foreach name $names {
        [[$block findInst $name] findITerm clk] connect $tap_net
        lappend pins [get_pins $name/clk]
    }
    lassign [[[$tap_net getFirstOutput] getInst] getLocation] x y
    insert_buffer -buffer_cell $::env(CTS_BANK_TAP) -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name bank_tap_[incr index] -net_name bank_tap_$index
    set tap [[[[$block findInst [lindex $names 0]] findITerm clk] getNet] getFirstOutput]
    set tap [$tap getInst]

    foreach name $names {
        set box [[[$block findInst $name] findITerm clk] getBBox]
        insert_buffer -buffer_cell $::env(CTS_BANK_BUFFER) -load_pins [get_pins $name/clk] \
            -location [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]] \
            -buffer_name bank_clock_$index -net_name bank_clock_$index
    }
    dict set lanes $index [list $gate_net $buffers $aim $tap $names]
}

# The tap and bank buffers add their own delay, so each tap moves once more to
# the net that brings the bank clock pins to the aim.
estimate_parasitics -placement
dict for {index lane} $lanes {
    lassign $lane gate_net buffers aim tap names
    set sum 0.0
    foreach name $names {
        set sum [expr {$sum + [arrival [get_pins $name/clk]]}]
    }
    set chain [expr {$sum / [llength $names] - [arrival [output_pin [[[$tap findITerm A] getNet] getFirstOutput]]]}]
    lassign [closest_net $gate_net $buffers [expr {$aim - $chain}]] tap_net best
    set input [$tap findITerm A]
    $input disconnect
    $input connect $tap_net
    $tap setLocation {*}[[[$tap_net getFirstOutput] getInst] getLocation]
    utl::info FLW 952 [format "lane tap %d on %s, chain %.1f ps, %.1f ps from the aim" \
        $index [$tap_net getName] $chain $best]
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Scan chains by clock leaf
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/scan_reorder.tcl

# The scan ports' buffers are kept from here on, as the others since placement.
set scan_port_buffers {}
foreach bterm [$block getBTerms] {
    if {![string match scan_* [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    foreach iterm [[$bterm getNet] getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            lappend scan_port_buffers [[$iterm getInst] getName]
        }
    }
}
if {[llength $scan_port_buffers]} {
    set_dont_touch [get_cells $scan_port_buffers]
}
utl::info FLW 963 "[llength $scan_port_buffers] scan port buffers kept"

# ------------------------------------------------------------------------------
# Constraints on the built tree
# ------------------------------------------------------------------------------

# Port budgets count from the mean arrival at the registers once the tree
# stands, so the constraints are read again. The layout constraints waive hold
# from rst_n and axil_rst_n for their synchronizers, but in the shift mode
# test_mode bypasses those and both resets are timed as plain inputs. The
# waiver is taken off here, so that repair gives them their hold delay too.
proc read_constraints {} {
    source $::env(FLOW_SDC)
    unset_path_exceptions -hold -from [get_ports {rst_n axil_rst_n}]
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
}

set ::clock_tree_built 1
read_constraints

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

read_constraints

# ------------------------------------------------------------------------------
# Repair and legalization
# ------------------------------------------------------------------------------

hold_profile cts_before_repair
source $::env(FLOW_SCRIPTS)/repair_cells.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_latency > $::env(FLOW_OUT)/reports/cts_latency.rpt
save_stage cts
