# ------------------------------------------------------------------------------
# taps.tcl
# Row cutting and well taps in every row
# ------------------------------------------------------------------------------

# The stock tap command leaves rows under 14 um beside a macro without taps,
# which takes in every lane channel. Taps go here at both ends of every row
# piece and at most TAP_DISTANCE apart, so no cell is more than 20 um from a
# tap in its own row.

cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
    -row_min_width 1.0

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_w  [$master getWidth]

# Taps step around the cell-free strips in front of macro pins.
set blocked {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend blocked [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc clear_spot {x y width height site row_x0 row_x1 blocked} {
    foreach zone $blocked {
        lassign $zone x0 y0 x1 y1
        if {$x + $width > $x0 && $x < $x1 && $y + $height > $y0 && $y < $y1} {
            set right [expr {$row_x0 + (($x1 - $row_x0 + $site - 1) / $site) * $site}]
            if {$right + $width <= $row_x1} {
                return $right
            }
            return [expr {$row_x0 + (($x0 - $width - $row_x0) / $site) * $site}]
        }
    }
    return $x
}

set count 0
foreach row [$block getRows] {
    set site    [[$row getSite] getWidth]
    set box     [$row getBBox]
    set sites   [$row getSiteCount]
    set tap_sites [expr {($tap_w + $site - 1) / $site}]
    set step    [expr {int($::env(TAP_DISTANCE) * $dbu) / $site}]
    set last    [expr {$sites - $tap_sites}]

    set places {}
    for {set at 0} {$at + $tap_sites <= $last} {incr at $step} {
        lappend places $at
    }
    lappend places $last

    set taken {}
    foreach at [lsort -unique -integer $places] {
        set x [clear_spot [expr {[$box xMin] + $at * $site}] [$box yMin] $tap_w [$box dy] \
                   $site [$box xMin] [$box xMax] $blocked]
        if {$x < [$box xMin] || [lsearch -exact $taken $x] >= 0} continue
        lappend taken $x
        set inst [odb::dbInst_create $block $master "TAP_[incr count]"]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [$box yMin]
        $inst setPlacementStatus LOCKED
    }
}

utl::info FLW 920 "$count taps in [llength [$block getRows]] rows"
