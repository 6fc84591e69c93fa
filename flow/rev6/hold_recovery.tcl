# ------------------------------------------------------------------------------
# hold_recovery.tcl
# Revision 6: hold cells that the global route shows to be spare
# ------------------------------------------------------------------------------

# Hold repair at the tree stage works on the placement's estimate of wires and
# in the steps of the hold cells, 12 to 38 ps at FF each. After global routing
# in trial K14 the AXI4 read inputs held 37 ps of hold slack at FF at the
# median and the request inputs 46 ps, against the repair's aim of
# HOLD_SLACK_MARGIN (Tempest-FBUF Specification, section 19.2). Here, after
# the global route stage's own repair, each hold cell is taken out, or set to
# the next smaller hold cell, while the worst early path through it, to any
# timing check behind it (register data and scan pins, macro pins, clock gate
# enables, outputs), keeps HOLD_RECOVERY_KEEP (ps) above the repair's margin
# at both corners, the cell's own delay counted. The layout constraints leave
# scan_en free, so scan shift paths count too. The cells with the most hold slack behind them
# go first. Setup only gains. Defines hold_recovery, which the global route
# stage calls after its repair (grt_pre.tcl).

proc hold_delay {name} {
    set delay 1e9
    foreach edge {rise fall} {
        set in  [get_property [get_pins $name/A] arrival_min_$edge]
        set out [get_property [get_pins $name/Y] arrival_min_$edge]
        if {$in eq "" || $out eq ""} {
            return 1e9
        }
        set delay [expr {min($delay, $out - $in)}]
    }
    return $delay
}

proc hold_room {name} {
    set room 1e9
    foreach corner {BC WC} {
        set paths [find_timing_paths -through [get_pins $name/Y] -path_delay min -corner $corner]
        if {[llength $paths]} {
            set room [expr {min($room, [get_property [lindex $paths 0] slack])}]
        }
    }
    expr {$room - $::env(HOLD_SLACK_MARGIN) - $::env(HOLD_RECOVERY_KEEP)}
}

proc hold_recovery {} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set smaller {HB4xp67 HB3xp67 HB3xp67 HB2xp67 HB2xp67 HB1xp67}
    set ranked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match hold* $name]} continue
        lappend ranked [list $name [hold_room $name]]
    }
    set removed 0
    set resized 0
    set area_before 0.0
    set area_after 0.0
    foreach entry [lsort -real -decreasing -index 1 $ranked] {
        set name [lindex $entry 0]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight]}]
        set room [hold_room $name]
        if {$room <= 0} continue
        set area_before [expr {$area_before + $area}]
        if {[hold_delay $name] <= $room} {
            remove_buffers $name
            incr removed
            continue
        }
        # Otherwise the next smaller hold cell of the same threshold voltage,
        # kept if the room still holds
        if {[regexp {^(HB\dxp67)_ASAP7_75t_(\w+)$} [$master getName] -> kind vt]} {
            set index [lsearch -exact $smaller $kind]
            if {$index >= 0 && $index % 2 == 0} {
                set next [$db findMaster [lindex $smaller [expr {$index + 1}]]_ASAP7_75t_$vt]
                $inst swapMaster $next
                if {[hold_room $name] < 0} {
                    $inst swapMaster $master
                } else {
                    incr resized
                    set master $next
                }
            }
        }
        set area_after [expr {$area_after + double([$master getWidth]) * [$master getHeight]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    utl::info FLW 930 [format "hold recovery: %d of %d hold cells taken out, %d set one size smaller, %.1f um2 less" \
        $removed [llength $ranked] $resized [expr {($area_before - $area_after) / $dbu / $dbu}]]
}
