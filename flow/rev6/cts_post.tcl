# ------------------------------------------------------------------------------
# cts_post.tcl
# Revision 6: revision 4's bank gate taps, clock balance, constraints on the
# tree and repair, with bank repeaters and revision 6's repair cells
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/reports.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Bank clock taps
# ------------------------------------------------------------------------------

# Each lane's bank gates were on the output of the lane's clock gate, which now
# drives the lane's tree. The gates are hung back on that tree at the buffer
# whose output runs closest to BANK_CLOCK_ADVANCE ahead of the lane's flops,
# through one tap buffer beside it (so the tree sees one small load), and each
# gate stands at its bank's clock pin, where revision 1 put a buffer of the
# bank's own (25 fF at the end of an 84 um column).
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {pin} {
    set time [get_property $pin arrival_max_rise]
    expr {$time eq "" ? 0.0 : $time}
}

# The lane's tree below its gate: the buffers of the ungated part, which are
# the places a tap may take, and the flops' clock pins, those behind the list
# entry gates included, whose mean arrival sets the aim.
proc lane_tree {gate_net} {
    set buffers {}
    set sinks   {}
    set queue   [list [list $gate_net 1]]
    while {[llength $queue]} {
        lassign [lindex $queue 0] net tappable
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                if {[[$iterm getMTerm] getName] eq "CLK"} {
                    lappend queue [list [[$inst findITerm GCLK] getNet] 0]
                }
            } elseif {[string match clkbuf* [$inst getName]]} {
                if {$tappable} {
                    lappend buffers $inst
                }
                lappend queue [list [[$inst findITerm Y] getNet] $tappable]
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend sinks [$inst getName]/CLK
            }
        }
    }
    list $buffers $sinks
}

set advance $::env(BANK_CLOCK_ADVANCE)
set taps {}
dict for {gate info} $::bank_clocks {
    lassign $info bank net_name
    dict lappend taps $net_name [list $gate $bank]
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
dict for {net_name members} $taps {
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

    set pins  {}
    set names {}
    foreach member $members {
        lassign $member gate bank
        [[$block findInst $gate] findITerm CLK] connect $tap_net
        lappend pins [get_pins $gate/CLK]
        lappend names $bank
    }
    lassign [[[$tap_net getFirstOutput] getInst] getLocation] x y
    insert_buffer -buffer_cell $::env(CTS_BANK_TAP) -load_pins $pins \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name bank_tap_[incr index] -net_name bank_tap_$index
    set tap [[[[$block findInst [lindex [lindex $members 0] 0]] findITerm CLK] getNet] getFirstOutput]
    set tap [$tap getInst]

    # Revision 6: the tap drives its four gates through a repeater at the
    # middle of their banks' clock pins. From the tap alone, up to 170 um
    # away, the upper row's gates saw 139 ps of slew at SS in trial K15.
    set x 0
    set y 0
    foreach member $members {
        set box [[[$block findInst [lindex $member 1]] findITerm clk] getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
    }
    insert_buffer -buffer_cell $::env(CTS_BANK_REPEATER) -net [get_nets [[[$tap findITerm Y] getNet] getName]] \
        -location [list [expr {double($x) / [llength $members] / $dbu}] [expr {double($y) / [llength $members] / $dbu}]] \
        -buffer_name bank_repeater_$index -net_name bank_repeater_$index

    foreach member $members {
        lassign $member gate bank
        set box [[[$block findInst $bank] findITerm clk] getBBox]
        set inst [$block findInst $gate]
        $inst setLocation [expr {[$box xMin] - [[$inst getMaster] getWidth] - $dbu}] [$box yCenter]
        $inst setPlacementStatus PLACED
    }
    dict set lanes $index [list $gate_net $buffers $aim $tap $names]
}

# The tap and bank buffers add their own delay, so each tap moves to the
# nets whose arrival plus that chain comes nearest the aim. Revision 6 tries
# BANK_TAP_TRIALS of them, the tap standing at each net's driver, and keeps
# the one that brings the bank clock pins nearest the aim: one move on the
# first chain left lane 2's banks 1.9 ps after its flops in trial K20.
proc bank_mean {names} {
    set sum 0.0
    foreach name $names {
        set sum [expr {$sum + [arrival [get_pins $name/clk]]}]
    }
    expr {$sum / [llength $names]}
}

proc move_tap {tap net} {
    set input [$tap findITerm A]
    $input disconnect
    $input connect $net
    $tap setLocation {*}[[[$net getFirstOutput] getInst] getLocation]
}

estimate_parasitics -placement
set bank_trials {}
dict for {index lane} $lanes {
    lassign $lane gate_net buffers aim tap names
    set chain [expr {[bank_mean $names] - [arrival [output_pin [[[$tap findITerm A] getNet] getFirstOutput]]]}]
    set ranked [list [list $gate_net [expr {abs([arrival [output_pin [$gate_net getFirstOutput]]] + $chain - $aim)}]]]
    foreach buffer $buffers {
        lappend ranked [list [[$buffer findITerm Y] getNet] \
            [expr {abs([arrival [get_pins [$buffer getName]/Y]] + $chain - $aim)}]]
    }
    set order [lmap entry [lrange [lsort -real -index 1 $ranked] 0 [expr {$::env(BANK_TAP_TRIALS) - 1}]] {lindex $entry 0}]
    dict set bank_trials $index [list $order "" 1e9 $chain]
}
for {set round 0} {$round < $::env(BANK_TAP_TRIALS)} {incr round} {
    dict for {index trial} $bank_trials {
        lassign $trial order
        if {$round < [llength $order]} {
            move_tap [lindex [dict get $lanes $index] 3] [lindex $order $round]
        }
    }
    estimate_parasitics -placement
    dict for {index trial} $bank_trials {
        lassign $trial order best best_gap chain
        if {$round >= [llength $order]} continue
        lassign [dict get $lanes $index] gate_net buffers aim tap names
        set gap [expr {abs([bank_mean $names] - $aim)}]
        if {$gap < $best_gap} {
            dict set bank_trials $index [list $order [lindex $order $round] $gap $chain]
        }
    }
}
dict for {index trial} $bank_trials {
    lassign $trial order best best_gap chain
    move_tap [lindex [dict get $lanes $index] 3] $best
    utl::info FLW 952 [format "lane tap %d on %s, chain %.1f ps, %.1f ps from the aim" \
        $index [$best getName] $chain $best_gap]
}
estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Ungated leaves
# ------------------------------------------------------------------------------

# The list entry gates sit below the lane gates as sinks of the lane trees,
# and the tree builder balances the ungated leaves to their deeper branches
# only coarsely. A leaf of the ungated tree whose flops arrive more than
# LEAF_BALANCE (ps) ahead of the mean of all ungated flops gets a buffer at
# its driver, up to three rounds, so that the port registers stay within the
# specification's 30 ps of the mean.
proc mean_of {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [arrival [get_pins $pin]]}]
    }
    expr {$sum / max(1, [llength $pins])}
}

proc ungated_leaves {root} {
    set leaves {}
    set queue  [list $root]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(clkbuf|leaf_delay)} [$inst getName]]} {
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
                lappend sinks [$inst getName]/CLK
            }
        }
        if {[llength $sinks]} {
            lappend leaves [list $net $sinks]
        }
    }
    return $leaves
}

set clock_root [[$block findBTerm clk] getNet]
set delayed 0
for {set round 0} {$round < 3} {incr round} {
    set leaves [ungated_leaves $clock_root]
    set all {}
    foreach leaf $leaves {
        lappend all {*}[lindex $leaf 1]
    }
    set mean [mean_of $all]
    set added 0
    foreach leaf $leaves {
        lassign $leaf net sinks
        if {[mean_of $sinks] < $mean - $::env(LEAF_BALANCE)} {
            insert_buffer -buffer_cell $::env(CTS_LEAF_BUFFER) -net [get_nets [$net getName]] \
                -buffer_name leaf_delay_$delayed -net_name leaf_delay_$delayed
            incr delayed
            incr added
        }
    }
    estimate_parasitics -placement
    utl::info FLW 966 [format "leaf balance round %d: mean %.1f ps, %d of %d leaves delayed" \
        $round $mean $added [llength $leaves]]
    if {$added == 0} break
}

# ------------------------------------------------------------------------------
# Register file port gates
# ------------------------------------------------------------------------------

# The ungated part of the core tree: its buffers, which the port gates may
# hang on, and the clock pins of the flops that it reaches without a gate.
proc ungated_tree {root} {
    set buffers {}
    set sinks   {}
    set queue   [list $root]
    while {[llength $queue]} {
        set net   [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[regexp {^(clkbuf|leaf_delay)} [$inst getName]]} {
                lappend buffers $inst
                lappend queue [[$inst findITerm Y] getNet]
            } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[$inst getMaster] getName]]} {
                lappend sinks [$inst getName]/CLK
            }
        }
    }
    list $buffers $sinks
}

# The tree's buffers within the radius (um) of the gate, nearest first when
# the aim is empty, else by how near their output's arrival plus the gate's
# chain comes to the aim.
proc port_taps {buffers aim chain x y radius} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set ranked {}
    foreach buffer $buffers {
        lassign [$buffer getLocation] bx by
        set distance [expr {double(abs($bx - $x) + abs($by - $y)) / $dbu}]
        if {$aim eq ""} {
            lappend ranked [list $buffer $distance]
        } elseif {$distance <= $radius} {
            lappend ranked [list $buffer [expr {abs([arrival [get_pins [$buffer getName]/Y]] + $chain - $aim)}]]
        }
    }
    lmap entry [lsort -real -index 1 $ranked] {lindex $entry 0}
}

lassign [ungated_tree $clock_root] port_buffers port_sinks
set port_aim [expr {[mean_of $port_sinks] - $::env(PORT_CLOCK_ADVANCE)}]
utl::info FLW 958 [format "ungated flops arrive at %.1f ps on average, %d tree buffers" \
    [expr {$port_aim + $::env(PORT_CLOCK_ADVANCE)}] [llength $port_buffers]]

# Each gate stands beside its port's clock pin and first hangs on the nearest
# buffer, so that its own chain (gate and wires) can be measured. Then the
# buffers near it whose arrival and that chain come closest to the aim are
# tried in turn, each with the parasitics estimated again, and the gate keeps
# the one that brought its pin nearest the aim.
proc connect_clock {inst buffer} {
    set input [$inst findITerm CLK]
    if {[$input getNet] ne "NULL"} {
        $input disconnect
    }
    $input connect [[$buffer findITerm Y] getNet]
}

set trials {}
dict for {gate info} $::port_clocks {
    lassign $info macro pin
    set inst [$block findInst $gate]
    set box  [[[$block findInst $macro] findITerm $pin] getBBox]
    $inst setLocation [expr {[$box xMin] - [[$inst getMaster] getWidth] - $dbu}] [$box yCenter]
    $inst setPlacementStatus PLACED
    lassign [$inst getLocation] x y
    connect_clock $inst [lindex [port_taps $port_buffers "" 0 $x $y 0] 0]
}
estimate_parasitics -placement
dict for {gate info} $::port_clocks {
    lassign $info macro pin
    set inst [$block findInst $gate]
    set chain [expr {[arrival [get_pins $macro/$pin]] - [arrival [get_pins $gate/CLK]]}]
    lassign [$inst getLocation] x y
    set order [lrange [port_taps $port_buffers $port_aim $chain $x $y $::env(PORT_TAP_RADIUS)] 0 \
                   [expr {$::env(PORT_TAP_TRIALS) - 1}]]
    dict set trials $gate [list $order "" 1e9]
}
for {set round 0} {$round < $::env(PORT_TAP_TRIALS)} {incr round} {
    dict for {gate trial} $trials {
        lassign $trial order
        if {$round < [llength $order]} {
            connect_clock [$block findInst $gate] [lindex $order $round]
        }
    }
    estimate_parasitics -placement
    dict for {gate trial} $trials {
        lassign $trial order best best_gap
        lassign [dict get $::port_clocks $gate] macro pin
        if {$round >= [llength $order]} continue
        set gap [expr {abs([arrival [get_pins $macro/$pin]] - $port_aim)}]
        if {$gap < $best_gap} {
            dict set trials $gate [list $order [lindex $order $round] $gap]
        }
    }
}
dict for {gate trial} $trials {
    lassign $trial order best
    if {$best ne ""} {
        connect_clock [$block findInst $gate] $best
    }
}
estimate_parasitics -placement
dict for {gate info} $::port_clocks {
    lassign $info macro pin
    set tap_net [[[$block findInst $gate] findITerm CLK] getNet]
    utl::info FLW 959 [format "%s/%s at %.1f ps, %.1f ps from the aim, on %s" $macro $pin \
        [arrival [get_pins $macro/$pin]] [expr {[arrival [get_pins $macro/$pin]] - $port_aim}] \
        [$tap_net getName]]
}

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

# Revision 6: the nets of the input ports that meet a buffer are kept from
# repair from here on, so that hold cells stand behind the port buffer. In
# trial K14 this stage's hold repair put its cells on 70 input ports' nets
# ahead of their buffers, and the closure stage then put a buffer in front of
# each again, which cost the lane inputs 20 ps of setup. A port that placement
# left without a buffer stays free for the closure stage to buffer.
set kept_ports 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in {clk axil_clk}} continue
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {!$buffered} continue
    $net setDoNotTouch 1
    incr kept_ports
}
utl::info FLW 931 "$kept_ports input port nets kept from repair"

hold_profile cts_before_repair
source $::env(REV6_SCRIPTS)/repair_cells.tcl
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_latency > $::env(FLOW_OUT)/reports/cts_latency.rpt
save_stage cts
