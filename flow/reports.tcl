# ------------------------------------------------------------------------------
# reports.tcl
# Stage reports and saved views
# ------------------------------------------------------------------------------

proc worst_from {from delay corner} {
    set paths [find_timing_paths -from $from -path_delay $delay -corner $corner -sort_by_slack -group_path_count 1]
    if {![llength $paths]} {
        return 0.0
    }
    get_property [lindex $paths 0] slack
}

# Counts the hold misses at BC by kind of endpoint pin and of startpoint, so
# that the hold repair still to come can be read before it runs.
proc hold_profile {stage} {
    set kinds {}
    foreach path [find_timing_paths -path_delay min -corner BC -slack_max 0 \
                      -group_path_count 100000 -endpoint_path_count 1] {
        set end   [get_property $path endpoint]
        set start [get_property $path startpoint]
        set start_kind [expr {[get_property $start is_port] ? "port" : "register"}]
        if {[get_property $end is_port]} {
            dict incr kinds "$start_kind -> port"
            continue
        }
        set end_kind [regsub {\[\d+\]$} [get_name [get_property $end liberty_port]] {}]
        set cell [get_property [get_property $end instance] ref_name]
        regexp {^([A-Za-z]+)} $cell -> family
        dict incr kinds "$start_kind -> $family/$end_kind"
    }
    set report [open $::env(FLOW_OUT)/reports/${stage}_hold_profile.rpt w]
    puts $report [format "%8s  %s" misses "start -> endpoint cell/pin"]
    foreach {kind count} [lsort -stride 2 -index 1 -integer -decreasing $kinds] {
        puts $report [format "%8d  %s" $count $kind]
    }
    close $report
}

# Writes the stage's timing summary, worst paths and cell counts into the
# reports folder, and the stage's DEF beside its database.
proc save_stage {stage} {
    set reports $::env(FLOW_OUT)/reports
    set views   $::env(FLOW_OUT)/$stage
    file mkdir $reports $views

    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set core  [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

    set cells 0
    set cell_area 0.0
    set macro_area 0.0
    set counts {}
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {[$master isFiller] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
        set cell_area [expr {$cell_area + $area}]
        regexp {^([A-Za-z]+)} [$master getName] -> kind
        dict incr counts $kind
    }

    # scan_en is timed at the core period in the flow's constraints, which no
    # tree across the die meets, so the functional paths are reported apart.
    set from_functional [concat [all_registers] [get_ports [lsearch -all -inline -not \
        [lmap port [all_inputs] {get_full_name $port}] scan_en]]]

    set summary [open $reports/${stage}_summary.rpt w]
    puts $summary [format "%-24s %s" stage $stage]
    puts $summary [format "%-24s %d" cells $cells]
    puts $summary [format "%-24s %.1f" "cell area (um2)" $cell_area]
    puts $summary [format "%-24s %.1f" "macro area (um2)" $macro_area]
    puts $summary [format "%-24s %.1f" "core area (um2)" $core_area]
    puts $summary [format "%-24s %.2f" "utilization (%)" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
    puts $summary [format "%-24s %.1f" "SLVT share (%)" [expr {100.0 * $slvt / $cells}]]
    puts $summary [format "%-24s %.1f" "setup WNS WC (ps)" [worst_slack -max -corner WC]]
    puts $summary [format "%-24s %.1f" "setup TNS WC (ps)" [total_negative_slack -max -corner WC]]
    puts $summary [format "%-24s %.1f" "setup WNS, no scan_en" [worst_from $from_functional max WC]]
    puts $summary [format "%-24s %.1f" "hold WNS BC (ps)" [worst_slack -min -corner BC]]
    puts $summary [format "%-24s %.1f" "hold WNS WC (ps)" [worst_slack -min -corner WC]]
    puts $summary [format "%-24s %.1f" "hold WNS BC, no scan_en" [worst_from $from_functional min BC]]
    puts $summary [format "%-24s %.1f" "hold WNS WC, no scan_en" [worst_from $from_functional min WC]]
    puts $summary ""
    puts $summary "cells by kind"
    foreach kind [lsort [dict keys $counts]] {
        puts $summary [format "  %-22s %d" $kind [dict get $counts $kind]]
    }
    close $summary

    report_checks -corner WC -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
        -fields {slew capacitance fanout} -format full_clock_expanded > $reports/${stage}_setup.rpt
    report_checks -corner WC -path_delay max -from $from_functional -group_path_count 30 -endpoint_path_count 1 \
        -sort_by_slack -fields {slew capacitance fanout} > $reports/${stage}_setup_functional.rpt
    report_checks -corner BC -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
        -format full_clock_expanded > $reports/${stage}_hold.rpt
    report_check_types -max_slew -max_capacitance -violators > $reports/${stage}_electrical.rpt

    write_def $views/$::env(DESIGN_NAME).def
}
