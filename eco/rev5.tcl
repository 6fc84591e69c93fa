# ------------------------------------------------------------------------------
# rev5.tcl
# Revision 5 metal-only ECO from revision 4's spare cells
# ------------------------------------------------------------------------------

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

set platform  $::env(FLOW_HOME)/platforms/asap7
set project   [setting ECO_PROJECT [pwd]]
set out_dir   [file normalize $::env(ECO_OUT)]
set design    tempest_fbuf
file mkdir $out_dir

set_thread_count [setting ECO_THREADS 4]

# ------------------------------------------------------------------------------
# Libraries and scenes
# ------------------------------------------------------------------------------

read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

foreach {corner tag} {ss SS ff FF} {
    set libraries($corner) {}
    foreach vt {RVT LVT SLVT} {
        foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                          OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                          SEQ_${vt}_${tag}_nldm_220123.lib] {
            lappend libraries($corner) $platform/lib/NLDM/asap7sc7p5t_$file
        }
    }
}

set macro_libraries {}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46} {
    lappend macro_libraries $platform/lib/NLDM/$macro.lib
}
foreach file [concat $libraries(ss) $libraries(ff) $macro_libraries] {
    read_liberty $file
}
source $platform/setRC.tcl

set modes {func shift}
foreach mode $modes {
    set_mode $mode
    foreach corner {ss ff} {
        define_scene ${corner}_$mode -mode $mode -liberty [concat $libraries($corner) $macro_libraries]
    }
}

# ------------------------------------------------------------------------------
# Constraints by mode
# ------------------------------------------------------------------------------

proc extract {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::out_dir/$name.spef
    read_spef $::out_dir/$name.spef
}

define_process_corner -ext_model_index 0 X
extract base

# Port budgets count from the mean clock arrival at the registers, since the
# tree is built.
set ::clock_tree_built 1
foreach mode $modes {
    read_sdc -mode $mode $project/constraints/$mode.sdc
    read_sdc -mode $mode $project/constraints/late_change.sdc
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode func

# ------------------------------------------------------------------------------
# Figures
# ------------------------------------------------------------------------------

set scenes {ss_func ff_func ss_shift ff_shift}

proc hold_worst {} {
    tcl::mathfunc::min {*}[lmap scene $::scenes {worst_slack -min -scene $scene}]
}

# Nets over the slew limit at SS in both modes, and the worst slew of a data
# pin. A line of the report that is not understood stops the run.
proc slew_nets {} {
    set data {}
    foreach mode $::modes {
        set report $::out_dir/slew_ss_$mode.rpt
        report_check_types -max_slew -violators -scenes ss_$mode -digits 2 > $report
        set channel [open $report]
        set lines [split [read $channel] "\n"]
        close $channel
        foreach line $lines {
            if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$|^\[(WARNING|INFO) } $line]} continue
            if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
                error "unread line in $report: $line"
            }
            dict set data $name 1
        }
    }
    dict keys $data
}

proc worst_slew {} {
    set worst 0.0
    foreach mode $::modes {
        set report $::out_dir/slew_worst_$mode.rpt
        report_check_types -max_slew -scenes ss_$mode -digits 2 > $report
        set channel [open $report]
        set text [read $channel]
        close $channel
        if {![regexp -line {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-?[0-9.]+)( \((VIOLATED|MET)\))?$} $text -> \
                  name limit slew slack]} {
            error "no worst slew in $report"
        }
        set worst [expr {max($worst, $slew)}]
    }
    set worst
}

set figures_file $out_dir/figures.rpt
set channel [open $figures_file w]
puts $channel [format "%-8s %9s %9s %9s %9s %9s %9s %8s %6s" step \
    "setup WNS" "setup TNS" "hold SS" "hold FF" "hold SS" "hold FF" "slew" "slew"]
puts $channel [format "%-8s %9s %9s %9s %9s %9s %9s %8s %6s" "" \
    "SS func" "SS func" func func shift shift "worst" misses]
close $channel

proc record {step} {
    set misses [slew_nets]
    set values [list \
        [worst_slack -max -scene ss_func] [total_negative_slack -max -scene ss_func] \
        [worst_slack -min -scene ss_func] [worst_slack -min -scene ff_func] \
        [worst_slack -min -scene ss_shift] [worst_slack -min -scene ff_shift] [worst_slew]]
    set channel [open $::figures_file a]
    puts $channel [format "%-8s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %8.1f %6d" $step {*}$values [llength $misses]]
    close $channel
    dict set ::figures $step [concat $values [llength $misses]]
    puts "eco: $step [format {setup WNS %.1f TNS %.1f, hold func %.1f/%.1f shift %.1f/%.1f, worst slew %.1f, %d nets over the slew limit} \
        {*}$values [llength $misses]]"
}

set figures {}
record base

# ------------------------------------------------------------------------------
# Start state
# ------------------------------------------------------------------------------

# Every instance, fill and taps included, with its cell, place and
# orientation, and every net's wire length, so that the end can be compared.
proc instances {} {
    set state {}
    foreach inst [$::block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    set state
}

proc wire_length {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    $wire getLength
}

set start_instances [instances]

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

# The plan names each spare cell with the nets of its inputs and output, and
# each changed register with the net that its D pin leaves and the one it
# takes. Every name is looked up in the layout.
source $::env(ECO_PLAN)

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the layout"
    }
    set inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        dict set ::created_nets $name 1
    }
    set net
}

set created_nets {}
set touched {}
set rewired {}
set used_groups {}

global_route -start_incremental

# Spare cells leave their tie net. A NAND2 with both inputs on one net is an
# inverter, and an AOI22 with each pair on one net is a NOR2.
foreach gate $eco_gates {
    lassign $gate name inputs output
    set inst [find_inst $name]
    if {![regexp {^(spare_\d+)_(\w+)$} $name -> group role]} {
        error "$name is not a spare cell"
    }
    set tie_net [$block findNet ${group}_low]
    set master [[$inst getMaster] getName]
    switch -glob -- $master {
        INV* -
        BUF*     { set pins [list A [lindex $inputs 0]] }
        NAND2*   { set pins [list A [lindex $inputs 0] B [lindex $inputs end]] }
        NOR2*    { set pins [list A [lindex $inputs 0] B [lindex $inputs 1]] }
        AOI22*   { set pins [list A1 [lindex $inputs 0] A2 [lindex $inputs 0] B1 [lindex $inputs 1] B2 [lindex $inputs 1]] }
        default  { error "$name is a $master, which the plan does not use" }
    }
    $inst setDoNotTouch 0
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {[$iterm getNet] ne $tie_net} {
            error "$name/$pin is not on its tie net ${group}_low"
        }
        $iterm disconnect
        set net [find_net $net_name]
        $iterm connect $net
        dict set touched [$net getName] $net
    }
    set iterm [$inst findITerm Y]
    if {[$iterm getNet] ne "NULL"} {
        error "$name/Y is not open"
    }
    $iterm connect [find_net $output]
    dict set touched $output [find_net $output]
    $inst setDoNotTouch 1
    dict set used_groups $group $tie_net
    dict set touched [$tie_net getName] $tie_net
    dict set rewired [$tie_net getName] $tie_net
}

# Rewired pins of cells that stay
foreach rewire $eco_rewires {
    lassign $rewire name pin old_net new_net
    set iterm [[find_inst $name] findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $old_net} {
        error "$name/$pin is not on $old_net"
    }
    $iterm disconnect
    set net [find_net $new_net]
    $iterm connect $net
    dict set touched $new_net $net
    dict set touched $old_net [$block findNet $old_net]
    dict set rewired $old_net [$block findNet $old_net]
}

# Each changed register's D pin moves to the new function
foreach register $eco_registers {
    lassign $register name old_net new_net
    set iterm [[find_inst $name] findITerm D]
    if {[[$iterm getNet] getName] ne $old_net} {
        error "$name/D is on [[$iterm getNet] getName], not $old_net"
    }
    $iterm disconnect
    $iterm connect [find_net $new_net]
    dict set touched $old_net [$block findNet $old_net]
    dict set rewired $old_net [$block findNet $old_net]
}
puts "eco: [llength $eco_gates] spare cells in [dict size $used_groups] groups, [llength $eco_rewires] pins rewired, [llength $eco_registers] registers"

# ------------------------------------------------------------------------------
# Cells unchanged
# ------------------------------------------------------------------------------

proc cell_changes {} {
    set now [instances]
    set counts [dict create added 0 removed 0 resized 0 moved 0]
    foreach name [dict keys $now] {
        if {![dict exists $::start_instances $name]} {
            dict incr counts added
            continue
        }
        lassign [dict get $::start_instances $name] master x y orient
        lassign [dict get $now $name] master_now x_now y_now orient_now
        if {$master ne $master_now} {
            dict incr counts resized
        } elseif {[list $x $y $orient] ne [list $x_now $y_now $orient_now]} {
            dict incr counts moved
        }
    }
    foreach name [dict keys $::start_instances] {
        if {![dict exists $now $name]} {
            dict incr counts removed
        }
    }
    set counts
}

proc check_cells {step} {
    set counts [cell_changes]
    foreach kind {added removed resized moved} {
        if {[dict get $counts $kind] != 0} {
            puts "eco: FAIL at $step: [dict get $counts $kind] cells $kind, where a metal-only change allows none"
            exit 1
        }
    }
}

check_cells patched
record patched

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Nets that only gained a load keep their wires and get a branch. Nets that
# lost a pin (the old D nets and the tie nets) lose their wires, so that no
# metal stays on a pin of another net. Every other net is left as it is, and
# the router may not move it. The new wires keep to revision 4's signal
# layers, M2 to M7, below the top power grid.
set length_before 0
foreach net [dict values $touched] {
    incr length_before [wire_length $net]
}
foreach net [dict values $rewired] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

set kept_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]] || [$net isDoNotTouch]} continue
    $net setDoNotTouch 1
    lappend kept_nets $net
}

set_routing_layers -signal M2-M7
global_route -end_incremental
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1

foreach net $kept_nets {
    $net setDoNotTouch 0
}

set length_after 0
foreach net [dict values $touched] {
    incr length_after [wire_length $net]
}
set channel [open $out_dir/touched_nets.txt w]
foreach name [lsort [dict keys $touched]] {
    puts $channel [format "%-32s %9.2f" $name [expr {double([wire_length [dict get $touched $name]]) / $dbu}]]
}
close $channel
puts [format "eco: %d nets routed again, wire length %.1f um before and %.1f um after" \
    [dict size $touched] [expr {double($length_before) / $dbu}] [expr {double($length_after) / $dbu}]]

check_cells routed
extract routed
record routed

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

set pins {}
foreach name $eco_changed_registers {
    lappend pins [get_pins -of_objects [get_cells $name] -filter "name == D"]
}
report_checks -path_delay max -to $pins -scenes {ss_func} -group_path_count 9 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/changed_setup.rpt
report_checks -path_delay min -to $pins -scenes {ff_func ff_shift} -group_path_count 9 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/changed_hold.rpt

set channel [open $out_dir/changes.rpt w]
set counts [cell_changes]
puts $channel [format "%-16s %8s" kind count]
foreach kind {added removed resized moved} {
    puts $channel [format "%-16s %8d" "cells $kind" [dict get $counts $kind]]
}
puts $channel [format "%-16s %8d" "spare cells used" [llength $eco_gates]]
puts $channel [format "%-16s %8d" "nets rerouted" [dict size $touched]]
puts $channel [format "%-16s %8d" "nets created" [dict size $created_nets]]
puts $channel [format "%-16s %8.1f" "wire added um" [expr {double($length_after - $length_before) / $dbu}]]
close $channel

write_db  $out_dir/$design.odb
write_def $out_dir/$design.def
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $out_dir/$design.v

# ------------------------------------------------------------------------------
# Verdict
# ------------------------------------------------------------------------------

lassign [dict get $figures routed] setup_wns
set misses {}
if {[hold_worst] < 0} {
    lappend misses [format "hold WNS %.1f ps" [hold_worst]]
}
if {$setup_wns < 0} {
    lappend misses [format "setup WNS at SS %.1f ps" $setup_wns]
}
if {[llength [slew_nets]]} {
    lappend misses "[llength [slew_nets]] nets over the slew limit at SS"
}
if {[file size $out_dir/route_drc.rpt] > 0} {
    lappend misses "router violations in route_drc.rpt"
}
if {[llength $misses]} {
    puts "eco: FAIL: [join $misses {, }]"
    exit 1
}
puts "eco: PASS: [llength $eco_gates] spare cells used, no cell added, removed, resized or moved"
