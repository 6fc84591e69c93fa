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

    foreach at $places {
        set inst [odb::dbInst_create $block $master "TAP_[incr count]"]
        $inst setOrient [$row getOrient]
        $inst setLocation [expr {[$box xMin] + $at * $site}] [$box yMin]
        $inst setPlacementStatus LOCKED
    }
}

utl::info FLW 920 "$count taps in [llength [$block getRows]] rows"
