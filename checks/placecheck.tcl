# ------------------------------------------------------------------------------
# placecheck.tcl
# Placed design held to the floorplan and scan targets
# ------------------------------------------------------------------------------

set platform  $::env(FLOW_HOME)/platforms/asap7
set def_file  $::env(PLACECHECK_DEF)
set config    [expr {[info exists ::env(PLACECHECK_CONFIG)] ? $::env(PLACECHECK_CONFIG) : "flow/config.mk"}]
set netlist   [expr {[info exists ::env(PLACECHECK_NETLIST)] ? $::env(PLACECHECK_NETLIST) : "build/synth/tempest_fbuf.v"}]

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL  $message"
}
proc pass {message} {
    puts "ok    $message"
}
proc check {condition message} {
    if {[uplevel 1 [list expr $condition]]} { pass $message } else { fail $message }
}

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

set settings {}
set channel [open $config]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value]} {
        dict set settings $name $value
    }
}
close $channel

proc setting {name} {
    global settings
    if {![dict exists $settings $name]} {
        fail "setting $name is missing from the flow's configuration"
        return ""
    }
    dict get $settings $name
}

check {[setting MIN_ROUTING_LAYER] eq "M2"}    "lowest signal layer is M2 ([setting MIN_ROUTING_LAYER])"
check {[setting MAX_ROUTING_LAYER] eq "M7"}    "highest signal layer is M7 ([setting MAX_ROUTING_LAYER])"
check {[setting CORE_WIDTH] == 348.192}        "frozen core width is 348.192 um"
check {[setting CORE_HEIGHT] == 267.84}         "frozen core height is 267.84 um"
check {[setting SCAN_CHAINS] == 16}             "16 scan chains are asked for"
set halo_x [setting MACRO_ROWS_HALO_X]
set halo_y [setting MACRO_ROWS_HALO_Y]

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46} {
    read_lef $platform/lef/$macro.lef
}
read_def $def_file

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_w [um [$core dx]]
set core_h [um [$core dy]]

# ------------------------------------------------------------------------------
# Outline and utilization
# ------------------------------------------------------------------------------

check {abs($core_w / $core_h - 1.3) < 0.01} [format "core aspect %.3f is 1.3" [expr {$core_w / $core_h}]]
check {abs($core_w - 348.192) < 0.001 && abs($core_h - 267.84) < 0.001} \
    [format "core %.3f x %.3f um is the frozen outline" $core_w $core_h]
set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
check {$die_area <= 96000} [format "die area %.0f um2 is at most 96,000 um2" $die_area]

# Starting utilization: the synthesized netlist's cells and macros over the core.
set synth_area 0.0
set synth_cells 0
if {![file exists $netlist]} {
    fail "synthesized netlist $netlist is missing"
} else {
    set channel [open $netlist]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*([A-Za-z]\w*)\s+\S+\s*\(} $line -> name]} {
            set master [$db findMaster $name]
            if {$master ne "NULL"} {
                set synth_area [expr {$synth_area + [um [$master getWidth]] * [um [$master getHeight]]}]
                incr synth_cells
            }
        }
    }
    close $channel
    set start [expr {$synth_area / ($core_w * $core_h)}]
    set start_aim [expr {[info exists ::env(PLACECHECK_START_PCT)] ? $::env(PLACECHECK_START_PCT) : 60}]
    check {$synth_cells > 0 && abs(100 * $start - $start_aim) < 1} \
        [format "starting utilization %.1f %% of %d synthesized cells and macros is %s %%" [expr {100 * $start}] $synth_cells $start_aim]
}

set placed_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    if {![$inst isPlaced]} { incr unplaced }
    set placed_area [expr {$placed_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
check {$unplaced == 0} "every instance is placed ($unplaced unplaced)"
set now [expr {$placed_area / ($core_w * $core_h)}]
check {$now < 0.75} [format "placed utilization %.1f %% stays under 75 %%" [expr {100 * $now}]]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

set banks {}
set others {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} continue
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "macro [$inst getName] lies outside the core"
    }
    if {[$master getName] eq "fakeram_256x128"} {
        if {![regexp {gen_lane\W*(\d+)\W*\.u_lane\W+gen_bank\W*(\d+)\W*\.} [$inst getName] -> lane bank]} {
            fail "bank [$inst getName] has no lane and bank in its name"
            continue
        }
        dict set banks $lane $bank $inst
    } else {
        dict lappend others [$master getName] $inst
    }
}
check {[dict size $banks] == 8} "8 lanes of banks ([dict size $banks])"
check {[llength [dict get $others fakeregfile_128x64]] == 2} "2 tag RAMs"
check {[llength [dict get $others fakeregfile_32x46]] == 2} "2 descriptor queue RAMs"

# Bank b of a lane stands in column b / 2 (0 mirrored, 1 unmirrored) and row
# b % 2; the pin edges of each lane face one channel with no macro in it.
set row_y {}
set previous_x -1
dict for {lane lane_banks} $banks {
    check {[dict size $lane_banks] == 4} "lane $lane has 4 banks"
    set column_x {}
    dict for {bank inst} $lane_banks {
        set column [expr {$bank / 2}]
        set row    [expr {$bank % 2}]
        set want   [expr {$column == 0 ? "MY" : "R0"}]
        set box    [$inst getBBox]
        if {[$inst getOrient] ne $want} {
            fail "bank $lane.$bank is [$inst getOrient], planned $want"
        }
        if {[$inst getPlacementStatus] ni {LOCKED FIRM COVER}} {
            fail "bank $lane.$bank is not fixed"
        }
        if {[dict exists $row_y $row] && [dict get $row_y $row] != [$box yMin]} {
            fail "bank $lane.$bank is off its row"
        }
        dict set row_y $row [$box yMin]
        if {[$box yMin] % round(0.048 * $dbu) != 0} {
            fail "bank $lane.$bank pins are off the M4 tracks"
        }
        if {([$box xMin] - [$core xMin]) % round(0.054 * $dbu) != 0} {
            fail "bank $lane.$bank is off the site grid"
        }
        dict set column_x $column [list [$box xMin] [$box xMax]]
    }
    set left  [dict get $column_x 0]
    set right [dict get $column_x 1]
    if {[lindex $left 0] <= $previous_x} {
        fail "lane $lane is not east of lane [expr {$lane - 1}]"
    }
    set previous_x [lindex $left 0]
    set channel_w [um [expr {[lindex $right 0] - [lindex $left 1]}]]
    check {$channel_w > 2 * $halo_x + 2} [format "lane %d channel is %.2f um wide" $lane $channel_w]
}
if {[dict size $row_y] == 2} {
    check {[dict get $row_y 1] > [dict get $row_y 0]} "bank row 1 stands above row 0"
}

set banks_top 0
set banks_south [$core yMax]
dict for {lane lane_banks} $banks {
    dict for {bank inst} $lane_banks {
        set banks_top   [expr {max($banks_top, [[$inst getBBox] yMax])}]
        set banks_south [expr {min($banks_south, [[$inst getBBox] yMin])}]
    }
}
foreach inst [dict get $others fakeregfile_128x64] {
    check {[[$inst getBBox] yMin] >= $banks_top} "tag RAM [$inst getName] is in the north band"
}
foreach inst [dict get $others fakeregfile_32x46] {
    set box [$inst getBBox]
    check {[$box xMin] == [$core xMin] && [$box yMin] >= $banks_top && [$inst getOrient] eq "MY"} \
        "queue RAM [$inst getName] is in the north-west corner, facing east"
}

# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

set keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - round($halo_x * $dbu) + 1}] [expr {[$box yMin] - round($halo_y * $dbu) + 1}] \
                               [expr {[$box xMax] + round($halo_x * $dbu) - 1}] [expr {[$box yMax] + round($halo_y * $dbu) - 1}]]
    }
}
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set box [$inst getBBox]
    foreach zone $keepouts {
        lassign $zone x0 y0 x1 y1
        if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
            incr intruders
            if {$intruders <= 10} {
                fail "[$inst getName] stands in the keep-out of a macro"
            }
            break
        }
    }
}
check {$intruders == 0} "no cell in a macro keep-out ($intruders)"

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set max_layer [[[$db getTech] findLayer M7] getRoutingLevel]
proc edge_of {box die} {
    set gaps [list \
        left   [expr {[$box xMin] - [$die xMin]}] \
        right  [expr {[$die xMax] - [$box xMax]}] \
        bottom [expr {[$box yMin] - [$die yMin]}] \
        top    [expr {[$die yMax] - [$box yMax]}]]
    set best ""
    set least ""
    foreach {edge gap} $gaps {
        if {$least eq "" || $gap < $least} {
            set least $gap
            set best $edge
        }
    }
    return $best
}

set lane_ports {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(lane_\w+)\[(\d+)\]$} [$bterm getName] -> base bit]} {
        dict lappend lane_ports $base $bit
    }
}

set misplaced 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin"
        incr misplaced
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [$box getTechLayer]
    if {[$layer getRoutingLevel] > $max_layer} {
        fail "port $name is on [$layer getName], above M7"
        incr misplaced
    }
    set edge [edge_of $box $die]
    switch -glob -- $name {
        m_axi_* { set want top }
        lane_*  { set want bottom }
        default { set want left }
    }
    if {$edge ne $want} {
        fail "port $name is on the $edge edge, planned $want"
        incr misplaced
        continue
    }
    if {[regexp {^(lane_\w+)\[(\d+)\]$} $name -> base bit]} {
        set per_lane [expr {([tcl::mathfunc::max {*}[dict get $lane_ports $base]] + 1) / 8}]
        set lane [expr {$bit / $per_lane}]
        set low  [[[dict get $banks $lane 0] getBBox] xMin]
        set high [[[dict get $banks $lane 2] getBBox] xMax]
        set x    [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$x < $low || $x > $high} {
            fail "port $name is not under lane $lane"
            incr misplaced
        }
    }
}
check {$misplaced == 0} "every port on its planned edge and layer ($misplaced misplaced)"

# Every switching port meets a buffer first. The clock ports feed the tree's
# root buffer, and the scan ports get theirs once the clock tree stage has
# rewired the chain ends, so the routed-design check holds them.
set bare {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] in {clk axil_clk} || [string match scan_* [$bterm getName]]} continue
    if {![llength [$net getITerms]]} continue
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        lappend bare [$bterm getName]
    }
}
check {[llength $bare] == 0} "every switching port has a buffer ([llength $bare] without: [lrange $bare 0 9])"

# ------------------------------------------------------------------------------
# Scan chains
# ------------------------------------------------------------------------------

proc buffer_like {master} {
    regexp {^(BUF|HB|INV|CKBUF|CKINV)} $master
}

# Clock port behind a pin: back through buffers, inverters and clock gates.
proc source_port {net} {
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Next element of a chain from a net: a scan input, or the scan output port,
# through any buffers and inverters that repair put on the way.
proc chain_next {net port} {
    set queue [list $net]
    for {set step 0} {$step < 64 && [llength $queue]} {incr step} {
        set next_queue {}
        foreach net $queue {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} {
                    return [list port $port]
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                    return [list flop $inst]
                }
                if {[buffer_like $master] && [[$iterm getMTerm] getName] eq "A"} {
                    lappend next_queue [[$inst findITerm Y] getNet]
                }
            }
        }
        set queue $next_queue
    }
    return {}
}

set scan_flops 0
set first_stages {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr scan_flops
        if {[source_port [[$inst findITerm D] getNet]] in {rst_n axil_rst_n}} {
            lappend first_stages [$inst getName]
        }
    }
}
# Spare flip-flops (spare_*) stay plain, outside the chains.
set plain 0
set spare_flops 0
foreach inst [$block getInsts] {
    if {![string match DFF* [[$inst getMaster] getName]]} continue
    if {[string match spare_* [$inst getName]]} {
        incr spare_flops
    } else {
        incr plain
    }
}
check {$plain == 0} "no plain flop is left but the $spare_flops spare flops ($plain)"

set on_chains 0
set axil_chains 0
set axil_flops 0
for {set chain 0} {$chain < 16} {incr chain} {
    set port_in  [$block findBTerm "scan_in\[$chain\]"]
    set port_out "scan_out\[$chain\]"
    if {$port_in eq "NULL" || [$port_in getNet] eq "NULL"} {
        fail "chain $chain has no scan_in port net"
        continue
    }
    set clocks {}
    set length 0
    set last ""
    set step [chain_next [$port_in getNet] $port_out]
    while {[lindex $step 0] eq "flop" && $length <= $scan_flops} {
        set inst [lindex $step 1]
        incr length
        dict incr clocks [source_port [[$inst findITerm CLK] getNet]]
        set last [$inst getName]
        set step [chain_next [[$inst findITerm QN] getNet] $port_out]
    }
    if {[lindex $step 0] ne "port"} {
        fail "chain $chain does not reach $port_out after $length flops"
        continue
    }
    incr on_chains $length
    if {[dict size $clocks] != 1} {
        fail "chain $chain mixes clocks: $clocks"
    } elseif {[dict keys $clocks] eq "axil_clk"} {
        incr axil_chains
        incr axil_flops $length
    }
    if {$last in $first_stages} {
        fail "chain $chain ends on the first stage of a synchronizer ($last)"
    }
    pass "chain $chain: $length flops on [dict keys $clocks]"
}
check {$on_chains == $scan_flops} "every scan flop is on a chain ($on_chains of $scan_flops)"
check {$axil_chains >= 1} "axil_clk flops have chains of their own ($axil_chains chains, $axil_flops flops)"

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

if {$failures} {
    puts "PLACECHECK FAIL: $failures failed on $def_file"
    exit 1
}
puts "PLACECHECK PASS: $def_file"
