# ------------------------------------------------------------------------------
# floorplan.tcl
# Frozen outline of the block
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Settings that belong to the place-and-route tool, if it has any
if {[info exists ::env(PNR_SETTINGS_TCL)]} {
    source $::env(PNR_SETTINGS_TCL)
}

# ------------------------------------------------------------------------------
# Areas by query
# ------------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# ------------------------------------------------------------------------------
# Core and die
# ------------------------------------------------------------------------------

# The outline was frozen with the RTL, from the synthesized cell area at 60%
# starting utilization and an aspect of 1.3, and serves both revisions. Heights
# are whole rows and M4 tracks (2.16 um), widths whole sites and M5 tracks
# (0.432 um).
set core_width  $::env(CORE_WIDTH)
set core_height $::env(CORE_HEIGHT)
set margin      $::env(FLOORPLAN_MARGIN)

set die_width   [expr {$core_width  + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
                          [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

utl::info FLW 901 [format "cells %.1f um2, macros %.1f um2" $cell_area $macro_area]
utl::info FLW 902 [format "core %.3f x %.3f um, aspect %.3f, utilization %.2f %%" \
    $core_width $core_height [expr {$core_width / $core_height}] \
    [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
utl::info FLW 903 "die $::env(DIE_AREA), core $::env(CORE_AREA)"
