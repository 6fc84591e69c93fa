# ------------------------------------------------------------------------------
# eco.tcl
# Revision 2 hold and slew ECO on the routed database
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

# The macros have a typical view only, which serves both corners.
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

# The port budgets count from the mean clock arrival, which needs the tree's
# wires, so the routed layout is extracted before the constraints are read.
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

set figures_file $out_dir/figures.rpt
set channel [open $figures_file w]
puts $channel [format "%-12s %10s %10s %10s %10s %10s %10s %6s %6s %7s" step \
    "setup WNS" "setup TNS" "hold SS" "hold FF" "hold SS" "hold FF" slew clock changed]
puts $channel [format "%-12s %10s %10s %10s %10s %10s %10s %6s %6s %7s" "" \
    "SS func" "SS func" func func shift shift "data" nets cells]
close $channel

# Slew violators at SS in both modes, split into data and clock nets. A line
# of the report that is not understood stops the run.
proc slew_nets {} {
    set data  {}
    set clock {}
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
            if {[llength $pins]} {
                set pin [lindex $pins 0]
                set net [get_full_name [get_nets -of_objects $pin]]
            } else {
                set pin [sta::get_port_pin [lindex [get_ports $name] 0]]
                set net [[[$::block findBTerm $name] getNet] getName]
            }
            if {[sta::is_clock $pin]} {
                dict set clock $net 1
            } else {
                dict set data $net 1
            }
        }
    }
    list [dict keys $data] [dict keys $clock]
}

proc record {step} {
    lassign [slew_nets] data clock
    set changed [dict get [changes] total]
    set values [list \
        [worst_slack -max -scene ss_func] [total_negative_slack -max -scene ss_func] \
        [worst_slack -min -scene ss_func] [worst_slack -min -scene ff_func] \
        [worst_slack -min -scene ss_shift] [worst_slack -min -scene ff_shift]]
    set channel [open $::figures_file a]
    puts $channel [format "%-12s %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f %6d %6d %7d" $step \
        {*}$values [llength $data] [llength $clock] $changed]
    close $channel
    set channel [open $::out_dir/slew_nets_$step.txt w]
    puts $channel [join [concat [lmap net $data {list data $net}] [lmap net $clock {list clock $net}]] "\n"]
    close $channel
    dict set ::figures $step [concat $values [llength $data] [llength $clock] $changed]
    puts "eco: $step [format {setup WNS %.1f TNS %.1f, hold func %.1f/%.1f shift %.1f/%.1f, slew %d data %d clock, %d changed} \
        {*}$values [llength $data] [llength $clock] $changed]"
}

# ------------------------------------------------------------------------------
# Change budget
# ------------------------------------------------------------------------------

# The base is the smaller of two counts: standard cells of the synthesized
# netlist and instances of revision 1 without macros, fill and taps.
proc counted {master} {
    expr {![$master isFiller] && [$master getType] ne "CORE_WELLTAP" && ![$master isBlock]}
}

set start {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} continue
    dict set start [$inst getName] [list [$master getName] {*}[$inst getLocation] [$inst getOrient] \
        [counted $master]]
}
set layout_cells [llength [lsearch -all -index 4 [dict values $start] 1]]

set synth_cells 0
set channel [open $::env(ECO_SYNTH)]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\s} $line]} {
        incr synth_cells
    }
}
close $channel
if {$synth_cells == 0} {
    error "no standard cells in $::env(ECO_SYNTH)"
}

set budget_pct [setting ECO_BUDGET_PCT 3]
set base       [expr {min($synth_cells, $layout_cells)}]
set budget     [expr {int(floor($base * $budget_pct / 100.0))}]
puts "eco: budget $budget cells, $budget_pct % of $base (synthesized $synth_cells, layout $layout_cells)"

# Every instance of the start that is not fill is compared, taps and macros
# too. A cell counts once, as resized where its cell changed, else as moved.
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

proc check_budget {step} {
    set counts [changes]
    set total [dict get $counts total]
    if {$total > $::budget} {
        puts "eco: FAIL at $step: $total cells changed, budget $::budget"
        foreach kind {added removed resized moved} {
            puts "eco:   $kind [llength [dict get $counts $kind]]"
        }
        exit 1
    }
}

# Setup at SS must never end a step worse than it was at the start, and never
# below 0 where the start met it.
proc check_setup {step} {
    set floor [expr {min(0.0, [lindex [dict get $::figures base] 0]) - [setting ECO_SETUP_TOLERANCE 0.0]}]
    set worst [lindex [dict get $::figures $step] 0]
    if {$worst < $floor} {
        puts [format "eco: FAIL at %s: setup WNS at SS %.1f ps, floor %.1f ps" $step $worst $floor]
        exit 1
    }
}

proc step_done {step} {
    record $step
    check_budget $step
    check_setup $step
}

set figures {}
record base

# ------------------------------------------------------------------------------
# Repair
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

# Slew first, because the buffers it adds change the hold picture.
repair_design -slew_margin [setting ECO_SLEW_MARGIN 0]
step_done slew

# ------------------------------------------------------------------------------
# Cell swaps
# ------------------------------------------------------------------------------

# The three threshold voltages of a cell share one layout, so a swap between
# them changes delay without touching the placement or the wires.
set hold_margin [setting ECO_HOLD_MARGIN 2]
set setup_keep  [setting ECO_SETUP_KEEP 2]
set scenes      {ss_func ff_func ss_shift ff_shift}
set late_scenes {ss_func ss_shift}

proc threshold_neighbour {master step} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem vt]} {
        return NULL
    }
    set order {SL L R}
    set index [expr {[lsearch $order $vt] + $step}]
    if {$index < 0 || $index >= [llength $order]} {
        return NULL
    }
    [ord::get_db] findMaster $stem[lindex $order $index]
}

proc setup_state {} {
    lmap scene $::late_scenes {
        list [worst_slack -max -scene $scene] [total_negative_slack -max -scene $scene]
    }
}

proc worst_through {pin delay scenes} {
    set paths [find_timing_paths -path_delay $delay -through $pin -scenes $scenes -sort_by_slack \
                   -group_path_count 1]
    expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}
}

# Combinational cells that drive the data part of a path, with their output
# pins.
proc path_cells {path} {
    set cells {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port] || [sta::is_clock $pin] || [get_property $pin direction] ne "output"} continue
        set inst [$::block findInst [get_full_name [get_property $pin instance]]]
        if {[[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
        lappend cells [list $inst [get_full_name $pin]]
    }
    set cells
}

# The port buffers are dont_touch so that no repair takes them out. A swap of
# threshold voltage keeps them, so their flag is lifted for the swap alone.
proc swap_master {inst master} {
    set untouchable [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $inst swapMaster $master
    $inst setDoNotTouch $untouchable
}

proc hold_ends {} {
    set ends {}
    foreach path [find_timing_paths -path_delay min -scenes $::scenes -slack_max $::hold_margin \
                      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
        set end [get_full_name [get_property $path endpoint]]
        if {![dict exists $ends $end]} {
            dict set ends $end $path
        }
    }
    set ends
}

# ------------------------------------------------------------------------------
# Setup by threshold voltage
# ------------------------------------------------------------------------------

# Revision 1 may reach the ECO a few ps short of setup at SS. Cells on the
# worst late path of each end under the setup margin go one threshold voltage
# faster, one at a time, and a swap is kept only if hold through the cell
# stays above the hold margin or where it was.
set setup_margin [setting ECO_SETUP_MARGIN 2]
set faster_swaps 0
for {set round 0} {$round < 2} {incr round} {
    set progress 0
    foreach path [find_timing_paths -path_delay max -scenes $late_scenes -slack_max $setup_margin \
                      -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack] {
        set end [get_full_name [get_property $path endpoint]]
        foreach cell [path_cells $path] {
            lassign $cell inst pin
            set faster [threshold_neighbour [$inst getMaster] -1]
            if {$faster eq "NULL"} continue
            set setup_before [worst_through $end max $late_scenes]
            if {$setup_before >= $setup_margin} break
            set hold_keep [expr {min($hold_margin, [worst_through $pin min $scenes])}]
            set master [$inst getMaster]
            swap_master $inst $faster
            if {[worst_through $end max $late_scenes] > $setup_before
                    && [worst_through $pin min $scenes] >= $hold_keep} {
                incr faster_swaps
                set progress 1
            } else {
                swap_master $inst $master
            }
        }
    }
    if {!$progress} break
}
puts "eco: $faster_swaps threshold voltage swaps for setup"
step_done setup_vt

# ------------------------------------------------------------------------------
# Hold by slower cells
# ------------------------------------------------------------------------------

# Cells on the worst early path of each end that misses hold go slower, one at
# a time, from the end backwards: first a slower threshold voltage, then
# another drive of the same voltage, nearest first. Which drive is slower
# depends on the load and the slew, so each is timed. A change is kept only if
# it leaves setup at SS as it was and hold through the cell above the margin
# or where it was.
proc other_drives {inst} {
    set pattern {^(.*)x(\d+)f?_ASAP7_75t_(SL|L|R)$}
    set master [$inst getMaster]
    if {[$inst isDoNotTouch] || ![regexp $pattern [$master getName] -> stem drive vt]} {
        return {}
    }
    set found {}
    foreach library [[ord::get_db] getLibs] {
        foreach other [$library getMasters] {
            if {[regexp $pattern [$other getName] -> other_stem other_drive other_vt]
                    && $other_stem eq $stem && $other_vt eq $vt && $other ne $master} {
                lappend found [list [expr {abs($other_drive - $drive)}] $other]
            }
        }
    }
    lmap pair [lsort -integer -index 0 $found] {lindex $pair 1}
}

proc try_slower {end inst pin slower} {
    set hold_before  [worst_through $end min $::scenes]
    set hold_keep    [expr {min($::hold_margin, [worst_through $pin min $::scenes])}]
    set state_before [setup_state]
    set keep_before  [expr {min($::setup_keep, [worst_through $pin max $::late_scenes])}]
    set master [$inst getMaster]
    swap_master $inst $slower
    set kept [expr {[worst_through $end min $::scenes] > $hold_before
                    && [worst_through $pin min $::scenes] >= $hold_keep
                    && [worst_through $pin max $::late_scenes] >= $keep_before}]
    foreach before $state_before after [setup_state] {
        if {[lindex $after 0] < min(0.0, [lindex $before 0]) || [lindex $after 1] < [lindex $before 1] - 0.01} {
            set kept 0
        }
    }
    if {!$kept} {
        swap_master $inst $master
    }
    set kept
}

set slowed 0
dict for {end path} [hold_ends] {
    foreach cell [lreverse [path_cells $path]] {
        lassign $cell inst pin
        set changed 1
        while {$changed && [worst_through $end min $scenes] < $hold_margin} {
            set changed 0
            set candidates [other_drives $inst]
            if {[set slower [threshold_neighbour [$inst getMaster] 1]] ne "NULL"} {
                set candidates [linsert $candidates 0 $slower]
            }
            foreach slower $candidates {
                if {[try_slower $end $inst $pin $slower]} {
                    incr slowed
                    set changed 1
                    break
                }
            }
        }
    }
}
puts "eco: $slowed cells made slower for hold"
step_done hold_cells

# ------------------------------------------------------------------------------
# Hold by a buffer at the end
# ------------------------------------------------------------------------------

# Where the early path shares its cells with late paths that have no slack to
# give, the delay goes in front of the register alone. The buffer is taken out
# again if setup at that register, or anywhere at SS, would suffer.
set hold_buffers {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}

proc try_buffer {end cell} {
    set pin [get_pins $end]
    set hold_before  [worst_through $end min $::scenes]
    set state_before [setup_state]
    set keep_before  [expr {min($::setup_keep, [worst_through $end max $::late_scenes])}]
    set buffer [get_full_name [insert_buffer -buffer_cell $cell -load_pins $pin \
                                   -buffer_name eco_hold -net_name eco_hold]]
    set hold_after  [worst_through $end min $::scenes]
    set setup_after [worst_through $end max $::late_scenes]
    set state_after [setup_state]
    set kept [expr {$setup_after >= $keep_before && $hold_after > $hold_before}]
    foreach before $state_before after $state_after {
        if {[lindex $after 0] < min(0.0, [lindex $before 0]) || [lindex $after 1] < [lindex $before 1] - 0.01} {
            set kept 0
        }
    }
    puts [format "eco: %s at %s: hold %.1f to %.1f, setup %.1f (keep %.1f), %s" $cell $end \
        $hold_before $hold_after $setup_after $keep_before [expr {$kept ? "fits" : "refused"}]]
    remove_buffers [list $buffer]
    expr {$kept ? $hold_after : ""}
}

# The buffers are tried from the fastest up, and the slowest that setup
# allows is kept.
set buffered 0
dict for {end path} [hold_ends] {
    set pin [get_pins $end]
    if {[get_property $pin is_port] || [get_property [get_property $pin instance] is_macro]} continue
    set best ""
    foreach cell $hold_buffers {
        if {[try_buffer $end $cell] eq ""} break
        set best $cell
    }
    if {$best ne ""} {
        insert_buffer -buffer_cell $best -load_pins $pin -buffer_name eco_hold -net_name eco_hold
        incr buffered
    }
}
puts "eco: $buffered hold buffers in front of registers"
step_done hold_buffer

# Ends that still miss hold go to the layout tool's own repair, which
# buffers or sizes only where setup allows.
proc hold_worst {} {
    tcl::mathfunc::min {*}[lmap scene $::scenes {worst_slack -min -scene $scene}]
}

if {[hold_worst] < 0} {
    repair_timing -hold -hold_margin 0 -skip_buffer_removal
}
step_done hold

# ------------------------------------------------------------------------------
# Legalization
# ------------------------------------------------------------------------------

# Cells of the start that kept their master and place are locked, so that only
# new and resized cells move. A swap of threshold voltage keeps the layout of
# the cell and needs neither a new place nor new wires.
proc threshold_swap {name} {
    set old [lindex [dict get $::start $name] 0]
    set new [[[$::block findInst $name] getMaster] getName]
    regsub {_ASAP7_75t_(SL|L|R)$} $old {} old_stem
    regsub {_ASAP7_75t_(SL|L|R)$} $new {} new_stem
    expr {$old_stem eq $new_stem}
}

set counts [changes]
set free {}
foreach name [concat [dict get $counts added] [dict get $counts moved]] {
    dict set free $name 1
}
foreach name [dict get $counts resized] {
    if {![threshold_swap $name]} {
        dict set free $name 1
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {[dict exists $free [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"} continue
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
# Routing
# ------------------------------------------------------------------------------

# Every signal net on a pin of a new, moved or resized cell loses its wires,
# so that the router connects it anew.
set touched {}
foreach name [dict keys $free] {
    foreach iterm [[$block findInst $name] getITerms] {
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

# Fillers of the base that still fit come back under their own names, and the
# gaps left by new and moved cells get new ones.
set taken {}
foreach name [dict keys $free] {
    set inst [$block findInst $name]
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
filler_placement -prefix ECO_FILLER_ [lsort -unique [lmap filler $fillers {lindex $filler 1}]]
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
puts $channel [format "%-10s %8d" base $base]
puts $channel ""
foreach kind {added removed resized moved} {
    foreach name [dict get $counts $kind] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            puts $channel "$kind $name"
            continue
        }
        lassign [$inst getLocation] x y
        puts $channel [format "%s %s %s %.3f %.3f" $kind $name [[$inst getMaster] getName] \
            [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    }
}
close $channel

write_db  $out_dir/$design.odb
write_def $out_dir/$design.def
# Fill, decap and tap cells stay out of the netlist, as in the flow's own.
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
lassign [slew_nets] data_nets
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
