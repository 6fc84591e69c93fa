# ------------------------------------------------------------------------------
# targets.tcl
# Targets of the block that sign-off does not judge
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set role     $::env(TARGETS_ROLE)
set out_dir  $::env(TARGETS_DIR)

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

# Each result is one line of the role's file: status, target, figure, limit
# and a note. The verdict role prints them and decides.
proc result {status target figure limit {note ""}} {
    global out_dir role
    set channel [open $out_dir/$role.result a]
    puts $channel [join [list $status $target $figure $limit $note] "\t"]
    close $channel
}

proc read_lines {path} {
    set channel [open $path]
    set lines [split [string trim [read $channel]] "\n"]
    close $channel
    lsearch -all -inline -not $lines {}
}

proc read_design {def_file} {
    global platform
    read_lef $platform/lef/asap7_tech_1x_201209.lef
    foreach vt {R L SL} {
        read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46} {
        read_lef $platform/lef/$macro.lef
    }
    read_def $def_file
}

proc area_um2 {master} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# Fill and well taps are not cells of the design.
proc counted {master} {
    expr {![$master isFiller] && [$master getType] ne "CORE_WELLTAP"}
}

# ------------------------------------------------------------------------------
# Utilization of a stage DEF, read as text
# ------------------------------------------------------------------------------

# The session holds one design, so the floorplan and placement DEFs are read
# for their components and rows only. The core is the box around the rows,
# which is how the database derives it.
proc def_utilization {def_file} {
    set db [ord::get_db]
    set channel [open $def_file]
    set units 0
    set in_components 0
    set area 0.0
    set core {}
    set unknown {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> units]} continue
        if {[regexp {^\s*ROW \S+ (\S+) (-?\d+) (-?\d+) (\S+) DO (\d+) BY (\d+) STEP (\d+) (\d+)} $line \
                 -> site x y orient columns rows step_x step_y]} {
            set site_obj NULL
            foreach lib [$db getLibs] {
                if {$site_obj eq "NULL"} {
                    set site_obj [$lib findSite $site]
                }
            }
            set width  [expr {($columns - 1) * $step_x + [$site_obj getWidth]}]
            set height [expr {($rows - 1) * $step_y + [$site_obj getHeight]}]
            set box [list $x $y [expr {$x + $width}] [expr {$y + $height}]]
            if {![llength $core]} {
                set core $box
            } else {
                lassign $core x0 y0 x1 y1
                set core [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] \
                              [expr {max($x1, [lindex $box 2])}] [expr {max($y1, [lindex $box 3])}]]
            }
            continue
        }
        if {[regexp {^\s*COMPONENTS \d+} $line]} {
            set in_components 1
            continue
        }
        if {[regexp {^\s*END COMPONENTS} $line]} break
        if {$in_components && [regexp {^\s*- (\S+) (\S+)} $line -> name master_name]} {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                lappend unknown $master_name
            } elseif {[counted $master]} {
                set area [expr {$area + [area_um2 $master]}]
            }
        }
    }
    close $channel
    if {$units == 0 || ![llength $core] || [llength $unknown]} {
        error "$def_file: units $units, rows [llength $core], unknown masters [lsort -unique $unknown]"
    }
    lassign $core x0 y0 x1 y1
    expr {100.0 * $area * $units * $units / (double($x1 - $x0) * ($y1 - $y0))}
}

# ------------------------------------------------------------------------------
# Role: layout (hold buffer area and utilization)
# ------------------------------------------------------------------------------

if {$role eq "layout"} {
    read_design $::env(TARGETS_DEF)
    set block [ord::get_db_block]

    # Hold buffers are the instances that the hold repair named: hold followed
    # by a number, on a buffer or delay cell. Cells that the repair resized
    # instead keep their own names and are not counted.
    set cell_area 0.0
    set macro_area 0.0
    set hold_area 0.0
    set hold_cells 0
    set misnamed {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [area_um2 $master]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
            continue
        }
        if {![counted $master]} continue
        set cell_area [expr {$cell_area + $area}]
        if {[regexp {^hold\d+$} [$inst getName]]} {
            if {[regexp {^(BUF|HB)} [$master getName]]} {
                incr hold_cells
                set hold_area [expr {$hold_area + $area}]
            } else {
                lappend misnamed "[$inst getName] ([$master getName])"
            }
        }
    }

    # The flow's logs must show the repair inserting at least as many hold
    # buffers as carry its names, or the naming is not the one assumed here.
    set inserted 0
    set resized 0
    set logs [glob -nocomplain $::env(TARGETS_LOGS)/*.log]
    foreach log $logs {
        foreach line [read_lines $log] {
            if {[regexp {RSZ-0032\] Inserted (\d+) hold buffers} $line -> count]} {
                incr inserted $count
            }
            if {[regexp {RSZ-0132\] Resized (\d+) instances} $line -> count]} {
                incr resized $count
            }
        }
    }
    set share [expr {100.0 * $hold_area / $cell_area}]
    set limit [setting TARGETS_HOLD_AREA_PCT 7]
    set figure [format "%.2f %% (%d cells, %.1f of %.1f um2)" $share $hold_cells $hold_area $cell_area]
    set note "$inserted inserted by the repair in the logs, $resized resized by it and not counted"
    if {![llength $logs]} {
        result FAIL "hold buffer area" $figure "under $limit %" "no flow logs in $::env(TARGETS_LOGS)"
    } elseif {[llength $misnamed]} {
        result FAIL "hold buffer area" $figure "under $limit %" "hold names on other cells: [lrange $misnamed 0 4]"
    } elseif {$hold_cells > $inserted || ($hold_cells == 0) != ($inserted == 0)} {
        result FAIL "hold buffer area" $figure "under $limit %" "naming not confirmed: $note"
    } else {
        result [expr {$share < $limit ? "ok" : "FAIL"}] "hold buffer area" $figure "under $limit %" $note
    }

    # Utilization: the start is judged, the later stages are reported.
    set core [$block getCoreArea]
    set core_area [expr {double([$core dx]) * [$core dy] / pow([$block getDbUnitsPerMicron], 2)}]
    set final [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
    set start_limit [setting TARGETS_START_UTILIZATION_PCT 60]
    set tolerance   [setting TARGETS_START_UTILIZATION_TOLERANCE 1]
    set note ""
    # Starting utilization is the specification's: synthesized cells and
    # macros over the core. The floorplan, after the scan swap, is reported too.
    if {[catch {
        # Liberty gives the macros less area than their LEF outlines, so the
        # standard cells are summed from the synthesis cell report and the
        # macros taken from the layout.
        set synth_cells 0.0
        set rows 0
        foreach row [read_lines [setting TARGETS_SYNTH_CELLS build/synth/cells.rpt]] {
            if {[regexp {^\s*\d+\s+([0-9.]+)\s+(\S+_ASAP7_75t_\S+)\s*$} $row -> area cell]} {
                set synth_cells [expr {$synth_cells + $area}]
                incr rows
            }
        }
        if {$rows == 0} {
            error "no standard cells in the synthesis cell report"
        }
        set start  [expr {100.0 * ($synth_cells + $macro_area) / $core_area}]
        set floorplan [def_utilization $::env(TARGETS_FLOORPLAN_DEF)]
        set placed [def_utilization $::env(TARGETS_PLACE_DEF)]
        set note [format "floorplan with scan flops %.1f %%, placed %.1f %%, final %.1f %%" $floorplan $placed $final]
    } message]} {
        result FAIL "starting utilization" "none" "$start_limit +- $tolerance %" $message
    } else {
        result [expr {abs($start - $start_limit) <= $tolerance ? "ok" : "FAIL"}] "starting utilization" \
            [format "%.1f %%" $start] "$start_limit +- $tolerance %" $note
    }
    exit 0
}

# ------------------------------------------------------------------------------
# Role: one mode timed with the limits of revision 2
# ------------------------------------------------------------------------------

if {$role in {func shift}} {
    read_design $::env(TARGETS_DEF)

    define_corners ss ff
    foreach {corner tag} {ss SS ff FF} {
        foreach vt {RVT LVT SLVT} {
            foreach file [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                              OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                              SEQ_${vt}_${tag}_nldm_220123.lib] {
                read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$file
            }
        }
        foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46} {
            read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
        }
    }

    # Sign-off's own extraction is read where it is newer than the DEF. Else
    # the layout is extracted here with the platform's rules, which are the
    # only ones the kit has, so both corners share them.
    set spef_ss [setting TARGETS_SPEF_SS ""]
    set spef_ff [setting TARGETS_SPEF_FF ""]
    if {$spef_ss ne "" && $spef_ff ne "" && [file exists $spef_ss] && [file exists $spef_ff]
            && [file mtime $spef_ss] > [file mtime $::env(TARGETS_DEF)]
            && [file mtime $spef_ff] > [file mtime $::env(TARGETS_DEF)]} {
        set parasitics "sign-off extraction $spef_ss, $spef_ff"
    } else {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules
        set spef_ss $out_dir/$role.spef
        set spef_ff $spef_ss
        write_spef $spef_ss
        set parasitics "extracted here with rcx_patterns.rules"
    }
    read_spef -corner ss $spef_ss
    read_spef -corner ff $spef_ff

    # The port budgets count from the mean arrival once the tree is built.
    set ::clock_tree_built 1
    read_sdc $::env(TARGETS_SDC)
    set_propagated_clock [all_clocks]
    read_sdc $::env(TARGETS_LATE_SDC)

    # Hold endpoints at either corner
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -scenes {ss ff} -slack_max 0 \
                      -group_path_count 1000000 -endpoint_path_count 1] {
        if {[get_property $path slack] < 0} {
            dict set endpoints [get_full_name [get_property $path endpoint]] 1
        }
    }

    # Nets over the slew limit at either corner, from the violator report.
    # A line of it that is not understood stops the count.
    set nets {}
    set clock_nets {}
    foreach corner {ss ff} {
        set report $out_dir/$role.$corner.slew.rpt
        report_check_types -max_slew -violators -scenes $corner -digits 2 > $report
        foreach line [read_lines $report] {
            if {[regexp {^\s*$|^max slew$|^Pin\s+Limit\s+Slew\s+Slack$|^-+$} $line]} continue
            if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> name]} {
                result FAIL "late change count ($role)" "none" "" "unread slew report line: $line"
                exit 1
            }
            set pins [get_pins -quiet $name]
            if {[llength $pins]} {
                set pin [lindex $pins 0]
                set net [get_full_name [get_nets -of_objects $pin]]
            } else {
                set pin [sta::get_port_pin [lindex [get_ports $name] 0]]
                set net [[[[ord::get_db_block] findBTerm $name] getNet] getName]
            }
            dict set nets $net 1
            if {[sta::is_clock $pin]} {
                dict set clock_nets $net 1
            }
        }
    }

    foreach {kind names} [list hold [dict keys $endpoints] slew [dict keys $nets] clock_slew [dict keys $clock_nets]] {
        set channel [open $out_dir/$role.$kind w]
        puts $channel [join $names "\n"]
        close $channel
    }
    set channel [open $out_dir/$role.parasitics w]
    puts $channel $parasitics
    close $channel
    puts "$role: [dict size $endpoints] hold endpoints, [dict size $nets] nets over the slew limit"
    exit 0
}

# ------------------------------------------------------------------------------
# Role: verdict
# ------------------------------------------------------------------------------

if {$role eq "verdict"} {
    # A measured miss whose key (the target's name with underscores) stands in
    # the pending list is printed as open and does not fail the run. A target
    # that gave no figure always fails.
    set pending_keys {}
    set pending_file [setting TARGETS_PENDING signoff/pending]
    if {[file exists $pending_file]} {
        foreach row [read_lines $pending_file] {
            if {[regexp {^\s*([A-Za-z0-9_]+)\s+\S} $row -> key]} {
                lappend pending_keys $key
            }
        }
    }

    set failed 0
    proc line {status target figure limit note} {
        global failed pending_keys
        set key [string map {" " _ "-" _} [string tolower $target]]
        if {$status ne "ok" && $figure ne "none" && $key in $pending_keys} {
            set status open
        }
        if {$status ne "ok" && $status ne "open"} {
            incr failed
        }
        puts [format "%-5s %-22s %-44s %-16s %s" $status $target $figure $limit $note]
    }

    # SLVT share, from the netlist check's own line
    set slvt $out_dir/slvt.log
    if {![file exists $slvt] || ![regexp {SLVT (\d+) \(([0-9.]+)%, limit (\d+)%\)} [join [read_lines $slvt]] -> count share limit]} {
        line FAIL "SLVT share" "none" "" "no figure in $slvt"
    } else {
        set status [expr {[regexp {PASS netlist_cells} [join [read_lines $slvt]]] ? "ok" : "FAIL"}]
        line $status "SLVT share" "$share % ($count cells)" "at most $limit %" "netlist_cells.py on the final netlist"
    }

    # Hold buffer area and utilization
    set layout $out_dir/layout.result
    set found 0
    if {[file exists $layout]} {
        foreach row [read_lines $layout] {
            line {*}[split $row "\t"]
            incr found
        }
    }
    if {$found != 2} {
        line FAIL "hold buffer area" "none" "" "layout role gave $found of 2 results"
    }

    # Late change: the union over both modes and corners
    set budget [setting TARGETS_LATE_BUDGET 1500]
    set missing {}
    foreach mode {func shift} {
        foreach kind {hold slew clock_slew parasitics} {
            if {![file exists $out_dir/$mode.$kind]} {
                lappend missing $mode.$kind
            }
        }
        if {[file exists $out_dir/$mode.result]} {
            foreach row [read_lines $out_dir/$mode.result] {
                line {*}[split $row "\t"]
            }
        }
    }
    if {[llength $missing]} {
        line FAIL "late change count" "none" "under $budget" "missing $missing"
    } else {
        set hold {}
        set slew {}
        set clock_slew {}
        foreach mode {func shift} {
            foreach name [read_lines $out_dir/$mode.hold] { dict set hold $name 1 }
            foreach name [read_lines $out_dir/$mode.slew] { dict set slew $name 1 }
            foreach name [read_lines $out_dir/$mode.clock_slew] { dict set clock_slew $name 1 }
        }
        set count [expr {[dict size $hold] + [dict size $slew]}]
        line [expr {$count < $budget ? "ok" : "FAIL"}] "late change count" \
            "$count ([dict size $hold] hold endpoints, [dict size $slew] nets)" "under $budget" \
            "[dict size $clock_slew] of the nets are clock nets; parasitics [join [read_lines $out_dir/func.parasitics]]"
    }

    if {$failed} {
        puts "targets: $failed failed"
        exit 1
    }
    puts "targets: passed"
    exit 0
}

puts "targets.tcl: unknown role $role"
exit 1
