# ------------------------------------------------------------------------------
# closure.tcl
# Revision 6 closure: port buffers, spare hold buffers, router violations
# ------------------------------------------------------------------------------

# Setup repair in placement turns the buffers of some scan inputs into
# inverter pairs before the clock tree stage rewires the chain ends, and a
# buffer put back at the clock tree stage moves the repair of every later
# stage. Here, on the routed design, each input port whose net meets no buffer
# gets one beside its pin. Only the new cells move, and only the nets on their
# pins are routed again, so every other wire and cell stays as routed.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
source $::env(FLOW_SCRIPTS)/reports.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

proc extract {} {
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    set spef $::env(RESULTS_DIR)/5_4_closure.spef
    write_spef $spef
    foreach corner {WC BC} {
        read_spef -corner $corner $spef
    }
}

proc figures {} {
    list [worst_slack -max -corner WC] [worst_slack -min -corner BC] [worst_slack -min -corner WC]
}

extract

# Revision 6: the port budgets count from the register nearest the mean clock
# arrival, which the global route stage chose on its own parasitics. The
# constraints are read again on the routed extraction, as sign-off reads
# them, so that this stage's input path repairs see the same budgets: in the
# release's first sign-off run (SO18) a lane input missed setup by 3.4 ps
# that this stage had read at +5.4 ps against an earlier reference register.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
unset_path_exceptions -hold -from [get_ports {rst_n axil_rst_n}]
set_propagated_clock [all_clocks]
set before [figures]

# ------------------------------------------------------------------------------
# Ports without a buffer
# ------------------------------------------------------------------------------

set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

proc buffered {net} {
    foreach iterm [$net getITerms] {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set bare_inputs  {}
set bare_outputs {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in $clock_ports || ![llength [$net getITerms]] || [buffered $net]} continue
    if {[$bterm getIoType] eq "INPUT"} {
        lappend bare_inputs $bterm
    } else {
        lappend bare_outputs [$bterm getName]
    }
}

# ------------------------------------------------------------------------------
# Buffers
# ------------------------------------------------------------------------------

set fillers {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
        dict set fillers [[$inst getMaster] getName] 1
    }
}
remove_fillers
source $::env(FLOW_SCRIPTS)/routing_layers.tcl
global_route -start_incremental

# Each buffer goes to the core edge beside its pin; legalization then takes it
# to the nearest free site.
set core [$block getCoreArea]
set new_cells {}
foreach bterm $bare_inputs {
    set box [$bterm getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
    set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [[$bterm getNet] getName]] \
                    -location [list $x $y] -buffer_name port_buffer -net_name port_net]
    lappend new_cells [get_full_name $buffer]
}

# An output whose buffer setup repair took out gets one at its pin again.
foreach name $bare_outputs {
    set bterm [$block findBTerm $name]
    set box [$bterm getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax]) / double($dbu)}]
    set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [[$bterm getNet] getName]] \
                    -location [list $x $y] -buffer_name port_buffer -net_name port_net]
    lappend new_cells [get_full_name $buffer]
}
if {[llength $new_cells]} {
    set_dont_touch [get_cells $new_cells]
}


# ------------------------------------------------------------------------------
# Hold buffers that routing left spare
# ------------------------------------------------------------------------------

# The lane inputs carry hold buffers sized on the placement's estimate, and
# routed they can hold far more than the aim while setup misses at SS. A hold
# buffer on an input port path that misses setup is taken out while the
# hold slack at FF of the registers behind it stays
# CLOSURE_HOLD_KEEP (ps) above the repair's own margin, each removal counted
# at its own delay, and until the setup miss is covered with
# CLOSURE_SETUP_KEEP (ps) to spare. The hold slack is the worst of every
# register behind the buffer.
proc pin_delay {name edge_kind} {
    set delay 0.0
    foreach edge {rise fall} {
        set delay [expr {max($delay, [get_property [get_pins $name/Y] arrival_${edge_kind}_$edge] \
                             - [get_property [get_pins $name/A] arrival_${edge_kind}_$edge])}]
    }
    return $delay
}

set candidates {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match hold* $name]} continue
    set setup_paths [find_timing_paths -through [get_pins $name/Y] -path_delay max -corner WC -slack_max 0]
    if {![llength $setup_paths]} continue
    set setup_path [lindex $setup_paths 0]
    if {![get_property [get_property $setup_path startpoint] is_port]} continue
    set hold_path [lindex [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner BC] 0]
    lappend candidates [list $name \
        [get_full_name [get_property $setup_path endpoint]] [get_property $setup_path slack] \
        [get_full_name [get_property $hold_path endpoint]] [get_property $hold_path slack] \
        [pin_delay $name max] [pin_delay $name min]]
}

set removed {}
set merged  {}
set need {}
set room {}
foreach candidate [lsort -real -index 2 $candidates] {
    lassign $candidate name setup_end setup hold_end hold delay_max delay_min
    if {![dict exists $need $setup_end]} {
        dict set need $setup_end [expr {$::env(CLOSURE_SETUP_KEEP) - $setup}]
    }
    if {![dict exists $room $hold_end]} {
        dict set room $hold_end [expr {$hold - $::env(HOLD_SLACK_MARGIN) - $::env(CLOSURE_HOLD_KEEP)}]
    }
    if {[dict get $need $setup_end] <= 0 || $delay_min > [dict get $room $hold_end]} continue
    set inst [$block findInst $name]
    lappend merged [[[$inst findITerm A] getNet] getName] [[[$inst findITerm Y] getNet] getName]
    lappend removed $name
    dict set need $setup_end [expr {[dict get $need $setup_end] - $delay_max}]
    dict set room $hold_end [expr {[dict get $room $hold_end] - $delay_min}]
}

# Where no buffer could go, a larger hold buffer on the path is set to the
# smallest one of its threshold voltage, if the hold slack keeps room for the
# whole of its delay.
set resized {}
foreach candidate [lsort -real -index 2 $candidates] {
    lassign $candidate name setup_end setup hold_end hold delay_max delay_min
    if {$name in $removed || [dict get $need $setup_end] <= 0 || $delay_min > [dict get $room $hold_end]} continue
    set inst [$block findInst $name]
    if {![regexp {^BUFx([3-9]|\d\d)\w*_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> size vt]} continue
    $inst swapMaster [[ord::get_db] findMaster BUFx2_ASAP7_75t_$vt]
    lappend resized $name
    dict set need $setup_end [expr {[dict get $need $setup_end] - $delay_max / 4}]
    dict set room $hold_end [expr {[dict get $room $hold_end] - $delay_min / 2}]
}
if {[llength $removed]} {
    remove_buffers {*}$removed
}
utl::info FLW 976 "[llength $resized] hold buffers set to BUFx2"

# An input path that still misses setup takes a faster threshold voltage on
# its register and the gate in front of it, one step at a time, each kept only
# if the register's hold slack at FF stays above the margin. The cells keep
# their footprint, so no wire changes.
proc slack_at {end delay corner} {
    set paths [find_timing_paths -to $end -path_delay $delay -corner $corner]
    expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}
}

set swapped {}
foreach path [find_timing_paths -path_delay max -corner WC -slack_max $::env(CLOSURE_SETUP_KEEP) \
                  -group_path_count 1000 -endpoint_path_count 1] {
    if {![get_property [get_property $path startpoint] is_port]} continue
    set end  [get_property $path endpoint]
    set pin  [sta::sta_to_db_pin $end]
    set flop [$pin getInst]
    set gate [[[$pin getNet] getFirstOutput] getInst]
    foreach inst [list $flop $gate] {
        if {[regexp {^(hold|input|port_buffer)} [$inst getName]]} continue
        foreach {from to} {R L L SL} {
            set master [[$inst getMaster] getName]
            if {![string match *_ASAP7_75t_$from $master]} continue
            set faster [[ord::get_db] findMaster [regsub {_ASAP7_75t_\w+$} $master _ASAP7_75t_$to]]
            if {$faster eq "NULL"} break
            set setup_before [slack_at $end max WC]
            $inst swapMaster $faster
            if {[slack_at $end min BC] < $::env(HOLD_SLACK_MARGIN) + $::env(CLOSURE_HOLD_KEEP)
                || [slack_at $end max WC] <= $setup_before} {
                $inst swapMaster [[ord::get_db] findMaster $master]
                break
            }
            lappend swapped [$inst getName]
            if {[slack_at $end max WC] >= $::env(CLOSURE_SETUP_KEEP)} break
        }
        if {[slack_at $end max WC] >= $::env(CLOSURE_SETUP_KEEP)} break
    }
}
utl::info FLW 977 "[llength $swapped] threshold voltage swaps on input paths short of setup"
utl::info FLW 973 "[llength $removed] of [llength $candidates] hold buffers on input paths that missed setup taken out"

# ------------------------------------------------------------------------------
# Hold misses left by routing
# ------------------------------------------------------------------------------

# A register that routing left short of hold at FF by less than a delay cell
# gets one in front of its data pin, where setup at SS has room for the
# cell's own delay there with CLOSURE_SETUP_KEEP (ps) to spare.
set delay_cells {}
foreach path [find_timing_paths -path_delay min -corner BC -slack_max $::env(HOLD_SLACK_MARGIN) \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set end [get_property $path endpoint]
    if {[get_property $end is_port]} continue
    set setup_paths [find_timing_paths -to $end -path_delay max -corner WC]
    if {![llength $setup_paths]} continue
    if {[get_property [lindex $setup_paths 0] slack] < $::env(CLOSURE_DELAY_COST) + $::env(CLOSURE_SETUP_KEEP)} continue
    set pin  [sta::sta_to_db_pin $end]
    set box  [[$pin getInst] getBBox]
    set cell [insert_buffer -buffer_cell $::env(CLOSURE_DELAY_CELL) -load_pins [list $end] \
                  -location [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}]] \
                  -buffer_name hold_closure -net_name hold_closure_net]
    lappend delay_cells [get_full_name $cell]
}
lappend new_cells {*}$delay_cells
utl::info FLW 975 "[llength $delay_cells] delay cells put before registers short of hold"

# ------------------------------------------------------------------------------
# Cells at router violations (revision 6)
# ------------------------------------------------------------------------------

# The detailed router can leave an end-of-line violation on M2 between a
# cell's pin and a wire beside it, in the crowded lane channels, and routing
# the nets again in place gave the same wires (trial K22). Each cell named at
# a violation moves by a row (a scan flip-flop also takes its other drive
# strength), is legalized with the new cells, and every net on its pins is
# routed again.
set nudged {}
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    set report [read $channel]
    close $channel
    foreach {match name} [regexp -all -inline {inst:(\S+)} $report] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $name]]
        }
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [$inst getName] in $nudged} continue
        # A scan flip-flop takes its other drive strength, whose pins lie
        # elsewhere, and any cell moves by a row
        set master [[$inst getMaster] getName]
        if {[regexp {^SDFHx([12])_(ASAP7_75t_\w+)$} $master -> size suffix]} {
            $inst swapMaster [[ord::get_db] findMaster SDFHx[expr {3 - $size}]_$suffix]
        }
        lassign [$inst getLocation] x y
        set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
        $inst setLocation $x [expr {$y + $row_height}]
        lappend nudged [$inst getName]
    }
}
utl::info FLW 933 "[llength $nudged] cells at router violations moved: $nudged"

# ------------------------------------------------------------------------------
# Legalization of the new cells
# ------------------------------------------------------------------------------

set moving [concat [lmap name $new_cells {[$block findInst $name] getName}] $resized $nudged]
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $moving} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ------------------------------------------------------------------------------
# Routing of the new cells' nets
# ------------------------------------------------------------------------------

set touched {}
foreach name $merged {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        dict set touched $name $net
    }
}
foreach name [concat $new_cells $resized $nudged] {
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
        }
    }
}
# Revision 6: nets that the detailed router left in a violation are routed
# again with the new cells' nets, and so are the nets of the cells moved off
# those violations above. In trials K14 to K21 the router left two or three
# end-of-line violations on M2 among the scoreboard flip-flops that crowd
# lane 4's channel.
set violating {}
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $drc_report]} {
    set channel [open $drc_report]
    foreach name [regexp -all -inline {net:(\S+)} [read $channel]] {
        if {[string match net:* $name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set touched [$net getName] $net
            dict set violating [$net getName] 1
        }
    }
    close $channel
}
utl::info FLW 932 "[dict size $violating] nets with router violations routed again"
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_connect
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_closure_drc.rpt \
    -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

filler_placement [dict keys $fillers]
global_connect
check_placement -verbose

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

extract
set after [figures]

set channel [open $::env(FLOW_OUT)/reports/closure.rpt w]
set port_names [concat [lmap bterm $bare_inputs {$bterm getName}] $bare_outputs]
puts $channel [format "%-28s %s" "ports buffered" [llength $port_names]]
foreach port $port_names name [lrange $new_cells 0 [expr {[llength $port_names] - 1}]] {
    set inst [$block findInst $name]
    lassign [$inst getLocation] x y
    puts $channel [format "  %-26s %s %s at %.3f %.3f" $port $name [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts $channel [format "%-28s %d" "delay cells added" [llength $delay_cells]]
foreach name $delay_cells {
    puts $channel "  $name"
}
puts $channel [format "%-28s %d" "hold buffers set to BUFx2" [llength $resized]]
foreach name $resized {
    puts $channel "  $name"
}
puts $channel [format "%-28s %d" "threshold voltage swaps" [llength $swapped]]
foreach name $swapped {
    puts $channel "  $name"
}
puts $channel [format "%-28s %d" "hold buffers removed" [llength $removed]]
foreach name $removed {
    puts $channel "  $name"
}
puts $channel [format "%-28s %d" "nets routed again" [dict size $touched]]
puts $channel [format "%-28s %10s %10s" "" before after]
foreach label {"setup WNS WC (ps)" "hold WNS BC (ps)" "hold WNS WC (ps)"} value_before $before value_after $after {
    puts $channel [format "%-28s %10.1f %10.1f" $label $value_before $value_after]
}
close $channel
utl::info FLW 974 "[llength $port_names] port buffers and [llength $delay_cells] delay cells added, [llength $removed] hold buffers removed, [dict size $touched] nets routed again"

save_stage closure
orfs_write_db $::env(RESULTS_DIR)/5_4_closure.odb
