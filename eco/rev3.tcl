# ------------------------------------------------------------------------------
# rev3.tcl
# Revision 3 register response ECO on the routed database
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

# Revision 2's limits hold: each mode is read with the late change on top.
proc extract {name} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::out_dir/$name.spef
    read_spef $::out_dir/$name.spef
}

define_process_corner -ext_model_index 0 X
extract base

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

set scenes      {ss_func ff_func ss_shift ff_shift}
set late_scenes {ss_func ss_shift}

proc hold_worst {} {
    tcl::mathfunc::min {*}[lmap scene $::scenes {worst_slack -min -scene $scene}]
}

# Data nets over the slew limit at SS in both modes. A line of the report that
# is not understood stops the run.
proc slew_data_nets {} {
    set data {}
    foreach mode $::modes {
        set report $::out_dir/slew_ss_$mode.rpt
        report_check_types -max_slew -violators -scenes ss_$mode -digits 2 > $report
        set channel [open $report]
        set lines [split [read $channel] "\n"]
        close $channel
        foreach line $lines {
            if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} continue
            if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
                error "unread line in $report: $line"
            }
            set pins [get_pins -quiet $name]
            if {![llength $pins]} {
                dict set data $name 1
            } elseif {![sta::is_clock [lindex $pins 0]]} {
                dict set data [get_full_name [get_nets -of_objects [lindex $pins 0]]] 1
            }
        }
    }
    dict keys $data
}

set figures_file $out_dir/figures.rpt
set channel [open $figures_file w]
puts $channel [format "%-10s %9s %9s %9s %9s %9s %9s %6s %7s" step \
    "setup WNS" "setup TNS" "hold SS" "hold FF" "hold SS" "hold FF" "slew" changed]
puts $channel [format "%-10s %9s %9s %9s %9s %9s %9s %6s %7s" "" \
    "SS func" "SS func" func func shift shift "misses" cells]
close $channel

proc record {step} {
    set data [slew_data_nets]
    set channel [open $::out_dir/slew_nets_$step.txt w]
    puts $channel [join $data "\n"]
    close $channel
    set values [list \
        [worst_slack -max -scene ss_func] [total_negative_slack -max -scene ss_func] \
        [worst_slack -min -scene ss_func] [worst_slack -min -scene ff_func] \
        [worst_slack -min -scene ss_shift] [worst_slack -min -scene ff_shift]]
    set changed [dict get [changes] total]
    set channel [open $::figures_file a]
    puts $channel [format "%-10s %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f %6d %7d" $step \
        {*}$values [llength $data] $changed]
    close $channel
    dict set ::figures $step [concat $values [llength $data] $changed]
    puts "eco: $step [format {setup WNS %.1f TNS %.1f, hold func %.1f/%.1f shift %.1f/%.1f, %d data nets over the slew limit, %d changed} \
        {*}$values [llength $data] $changed]"
}

# ------------------------------------------------------------------------------
# Change budget
# ------------------------------------------------------------------------------

# The budget is 1% of the standard cells of revision 1's synthesized netlist,
# rounded. Every instance of the start that is not fill is compared, taps and
# macros too, and a cell counts once, as resized where its cell changed, else
# as moved.
set start {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    dict set start [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient]]
}

set synth_cells 0
set channel [open $::env(ECO_BUDGET_NETLIST)]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\s} $line]} {
        incr synth_cells
    }
}
close $channel
if {$synth_cells == 0} {
    error "no standard cells in $::env(ECO_BUDGET_NETLIST)"
}
set budget_pct [setting ECO_BUDGET_PCT 1]
set budget     [expr {int(round($synth_cells * $budget_pct / 100.0))}]
puts "eco: budget $budget cells, $budget_pct % of $synth_cells synthesized cells"

proc changes {} {
    set added   {}
    set removed {}
    set resized {}
    set moved   {}
    set seen    {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set name [$inst getName]
        dict set seen $name 1
        if {![dict exists $::start $name]} {
            lappend added $name
            continue
        }
        lassign [dict get $::start $name] master_name x y orient
        if {[$master getName] ne $master_name} {
            lappend resized $name
        } elseif {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            lappend moved $name
        }
    }
    foreach name [dict keys $::start] {
        if {![dict exists $seen $name]} {
            lappend removed $name
        }
    }
    set total [expr {[llength $added] + [llength $removed] + [llength $resized] + [llength $moved]}]
    dict create added $added removed $removed resized $resized moved $moved total $total
}

# A step fails past the budget, and where setup at SS ends below the smaller
# of 0 and its value at the start.
proc step_done {step} {
    record $step
    set counts [changes]
    if {[dict get $counts total] > $::budget} {
        puts "eco: FAIL at $step: [dict get $counts total] cells changed, budget $::budget"
        exit 1
    }
    set floor [expr {min(0.0, [lindex [dict get $::figures base] 0])}]
    set worst [lindex [dict get $::figures $step] 0]
    if {$worst < $floor} {
        puts [format "eco: FAIL at %s: setup WNS at SS %.1f ps, floor %.1f ps" $step $worst $floor]
        report_checks -path_delay max -scenes $::late_scenes -group_path_count 5 -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 > $::out_dir/setup_$step.rpt
        exit 1
    }
}

set figures {}
record base

# ------------------------------------------------------------------------------
# Open the layout
# ------------------------------------------------------------------------------

set fillers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        lappend fillers [list [$inst getName] [$master getName] {*}[$inst getLocation] [$inst getOrient]]
    }
}
remove_fillers

set_routing_layers -signal M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -start_incremental

# ------------------------------------------------------------------------------
# Patch
# ------------------------------------------------------------------------------

# The cones of the changed outputs come from the synthesized netlist of the
# patched RTL. Register names match between the two netlists, gate and net
# names do not, so each leaf is found by its register and pin.
source $::env(ECO_CONE)

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$inst eq "NULL"} {
        error "no instance $name in the layout"
    }
    set inst
}

proc output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin drives no net"
    }
    set net
}

set patched_nets {}
set touched {}

# Leaves: register outputs of the layout
foreach leaf $cone_leaves {
    lassign $leaf synth_net kind name pin
    if {$kind ne "register"} {
        error "leaf $synth_net is a $kind, which this ECO does not connect"
    }
    set net [output_net [find_inst $name] $pin]
    dict set patched_nets $synth_net $net
    dict set touched [$net getName] $net
}

# Roots: each changed output keeps its port buffer, and the tie cell that fed
# the buffer is removed.
set removed_ties {}
foreach port $cone_roots {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
        error "no port $port"
    }
    set buffer ""
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
        error "$port has no port buffer"
    }
    set feed [[$buffer findITerm A] getNet]
    foreach iterm [$feed getITerms] {
        set inst [$iterm getInst]
        if {$inst eq $buffer} continue
        if {![string match TIE* [[$inst getMaster] getName]] || [llength [$feed getITerms]] != 2} {
            error "$port is fed by [$inst getName], not by a tie cell of its own"
        }
        lappend removed_ties [$inst getName]
        odb::dbInst_destroy $inst
    }
    dict set patched_nets $port $feed
    dict set touched [$feed getName] $feed
}

# Cells, placed at the middle of the pins that they connect to
set new_cells {}
set index 0
foreach cell $cone_cells {
    lassign $cell synth_name master_name pins
    foreach {pin synth_net} $pins {
        if {![dict exists $patched_nets $synth_net]} {
            set net [odb::dbNet_create $block rev3_net_[incr index]]
            dict set patched_nets $synth_net $net
        }
    }
}
foreach cell $cone_cells {
    lassign $cell synth_name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no cell $master_name"
    }
    set inst [odb::dbInst_create $block $master rev3_[string trim $synth_name _]]
    foreach {pin synth_net} $pins {
        set net [dict get $patched_nets $synth_net]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] $net
    }
    lappend new_cells $inst
}

# A new cell goes to the middle of the cells on its nets, so that
# legalization moves it only a short way. Cells whose nets reach only other
# new cells wait until those have a place, and every place is then refined
# once more from all neighbours.
set placed {}
for {set pass 0} {$pass < 4} {incr pass} {
    foreach inst $new_cells {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} continue
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} continue
                if {[lsearch -exact $new_cells $other_inst] >= 0 && ![dict exists $placed $other_inst]} continue
                lassign [$other_inst getLocation] x y
                lappend xs $x
                lappend ys $y
            }
        }
        if {![llength $xs]} continue
        $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
            [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setPlacementStatus PLACED
        dict set placed $inst 1
    }
}
if {[dict size $placed] != [llength $new_cells]} {
    error "[expr {[llength $new_cells] - [dict size $placed]}] new cells have no placed neighbour"
}
puts "eco: [llength $new_cells] cells added, tie cells removed: [join $removed_ties {, }]"
global_connect

# The new nets have no wires until the router connects them, so their delay
# is the pins' alone until then.
step_done patched

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Every cell of the start stays where it is, so only the new cells move.
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_cells $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
step_done placed

# ------------------------------------------------------------------------------
# Hold and slew
# ------------------------------------------------------------------------------

# The new paths run from the held word registers to two output ports, about
# 50 um away, which the small gates of the synthesized cone cannot drive
# within the slew limit. Slew repair acts only on nets over the limit, and
# hold repair runs only where hold misses. Their cells are legalized as the
# patch was.
proc legalize_new {} {
    set counts [changes]
    foreach name [concat [dict get $counts added] [dict get $counts resized]] {
        set inst [$::block findInst $name]
        if {[lsearch -exact $::new_cells $inst] < 0} {
            lappend ::new_cells $inst
        }
    }
    set locked {}
    foreach inst [$::block getInsts] {
        if {[lsearch -exact $::new_cells $inst] >= 0 || [$inst getPlacementStatus] ne "PLACED"} continue
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}

if {[llength [slew_data_nets]]} {
    repair_design -slew_margin 0
    legalize_new
}
step_done slew

if {[hold_worst] < 0} {
    repair_timing -hold -hold_margin 0 -skip_buffer_removal
    legalize_new
}
step_done hold

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Every net on a pin of a new cell loses its wires, the register outputs that
# gained a load among them, so that the router connects them anew.
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set touched [$net getName] $net
        }
    }
}
foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set channel [open $out_dir/touched_nets.txt w]
puts $channel [join [lsort [dict keys $touched]] "\n"]
close $channel
puts "eco: [dict size $touched] nets to route"

global_connect
global_route -end_incremental
detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 \
    -verbose 1

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Fillers of the start that still fit come back under their own names, and
# the gaps left by new cells get new ones.
set taken {}
foreach inst $new_cells {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}
set kept 0
foreach filler $fillers {
    lassign $filler name master_name x y orient
    set master [[ord::get_db] findMaster $master_name]
    set width [$master getWidth]
    set clash 0
    if {[dict exists $taken $y]} {
        foreach span [dict get $taken $y] {
            lassign $span low high
            if {$x < $high && $x + $width > $low} {
                set clash 1
                break
            }
        }
    }
    if {$clash} continue
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr kept
}
filler_placement -prefix ECO3_FILLER_ [lsort -unique [lmap filler $fillers {lindex $filler 1}]]
global_connect
puts "eco: $kept of [llength $fillers] fillers kept"
check_placement -verbose

# ------------------------------------------------------------------------------
# Timing on the new wires
# ------------------------------------------------------------------------------

extract routed
step_done routed

# ------------------------------------------------------------------------------
# Outputs
# ------------------------------------------------------------------------------

set counts [changes]
set channel [open $out_dir/changes.rpt w]
puts $channel [format "%-10s %8s" kind cells]
foreach kind {added removed resized moved} {
    puts $channel [format "%-10s %8d" $kind [llength [dict get $counts $kind]]]
}
puts $channel [format "%-10s %8d" total [dict get $counts total]]
puts $channel [format "%-10s %8d" budget $budget]
puts $channel ""
foreach kind {added removed resized moved} {
    foreach name [dict get $counts $kind] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            lassign [dict get $start $name] master_name x y
            puts $channel [format "%s %s %s %.3f %.3f" $kind $name $master_name \
                [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
            continue
        }
        lassign [$inst getLocation] x y
        puts $channel [format "%s %s %s %.3f %.3f" $kind $name [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
close $channel

foreach port $cone_roots {
    report_checks -path_delay min_max -to [get_ports $port] -scenes {ss_func ff_func} -format full_clock_expanded \
        -digits 1 >> $out_dir/response_paths.rpt
}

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
set data_nets [slew_data_nets]
set misses {}
if {[hold_worst] < 0} {
    lappend misses [format "hold WNS %.1f ps" [hold_worst]]
}
if {$setup_wns < 0} {
    lappend misses [format "setup WNS at SS %.1f ps" $setup_wns]
}
if {[llength $data_nets]} {
    lappend misses "[llength $data_nets] data nets over the slew limit at SS"
}
if {[file size $out_dir/route_drc.rpt] > 0} {
    lappend misses "router violations in route_drc.rpt"
}
if {[llength $misses]} {
    puts "eco: FAIL: [join $misses {, }]"
    exit 1
}
puts "eco: PASS: [dict get $counts total] of $budget cells changed"
