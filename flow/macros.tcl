# ------------------------------------------------------------------------------
# macros.tcl
# Bank rows, tag and queue RAMs, placed by query
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
set core_w   [expr {$core_urx - $core_llx}]
set core_h   [expr {$core_ury - $core_lly}]

proc snap_down {value grid} { expr {floor($value / $grid + 1e-6) * $grid} }
proc snap_up   {value grid} { expr {ceil($value / $grid - 1e-6) * $grid} }

proc place_block {inst x y orient} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus LOCKED
}

# ------------------------------------------------------------------------------
# Find the macros
# ------------------------------------------------------------------------------

set banks       {}
set tag_rams    {}
set queue_rams  {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    switch -- $master {
        fakeram_256x128 {
            if {![regexp {gen_lane\W*(\d+)\W*\.u_lane\W+gen_bank\W*(\d+)\W*\.} [$inst getName] -> lane bank]} {
                utl::error FLW 910 "bank [$inst getName] has no lane and bank in its name"
            }
            dict set banks $lane $bank $inst
        }
        fakeregfile_128x64 { lappend tag_rams $inst }
        fakeregfile_32x46  { lappend queue_rams $inst }
    }
}
set lanes [dict size $banks]
set tag_rams   [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $tag_rams]
set queue_rams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $queue_rams]

set bank_master [[lindex [dict values [dict get $banks 0]] 0] getMaster]
set bank_w [expr {double([$bank_master getWidth])  / $dbu}]
set bank_h [expr {double([$bank_master getHeight]) / $dbu}]

# ------------------------------------------------------------------------------
# Bank rows
# ------------------------------------------------------------------------------

# Each lane is a mirrored column, its channel and an unmirrored column, so the
# pin edges of all four banks face the channel. Neighbouring lanes meet back to
# back. Columns step on the site grid, which rounds the bank width up by 0.02.
set column_w     [snap_up $bank_w 0.054]
set lane_pitch   [snap_down [expr {$core_w / $lanes}] 0.054]
set channel_w    [expr {$lane_pitch - 2 * $column_w}]

# The bands north and south of the banks share what the two rows leave.
set band_h       [expr {$core_h - 2 * $bank_h}]
set south_h      [snap_down [expr {$band_h / 2}] 2.16]
set north_h      [expr {$band_h - $south_h}]
set bank_y       [expr {$core_lly + $south_h}]

dict for {lane lane_banks} $banks {
    set lane_x [expr {$core_llx + $lane * $lane_pitch}]
    dict for {bank inst} $lane_banks {
        set column [expr {$bank / 2}]
        set row    [expr {$bank % 2}]
        set y      [expr {$bank_y + $row * $bank_h}]
        if {$column == 0} {
            place_block $inst $lane_x $y MY
        } else {
            place_block $inst [expr {$lane_x + $column_w + $channel_w}] $y R0
        }
    }
}

# ------------------------------------------------------------------------------
# Tag RAMs
# ------------------------------------------------------------------------------

# The two tag RAMs stand on the banks at the middle of the north band, facing a
# shared column of drivers, beside the fill register. Lanes meet back to back
# under them, so the lane channels stay open.
set tag_master [[lindex $tag_rams 0] getMaster]
set tag_w      [expr {double([$tag_master getWidth]) / $dbu}]
set tag_gap    10.8
set middle_x   [expr {$core_llx + ($lanes / 2) * $lane_pitch}]
set tag_y      [expr {$bank_y + 2 * $bank_h}]

place_block [lindex $tag_rams 0] [snap_down [expr {$middle_x - $tag_gap / 2 - $tag_w}] 0.054] $tag_y MY
place_block [lindex $tag_rams 1] [snap_up   [expr {$middle_x + $tag_gap / 2}]          0.054] $tag_y R0

# ------------------------------------------------------------------------------
# Descriptor queue RAMs
# ------------------------------------------------------------------------------

# Stacked in the north-west corner, flush with both edges, pins facing east.
set queue_master [[lindex $queue_rams 0] getMaster]
set queue_h      [expr {double([$queue_master getHeight]) / $dbu}]
set queue_y      [snap_down [expr {$core_ury - $queue_h}] 0.048]
foreach inst $queue_rams {
    place_block $inst $core_llx $queue_y MY
    set queue_y [snap_down [expr {$queue_y - $queue_h}] 0.048]
}

utl::info FLW 911 [format "lane pitch %.3f um, channel %.3f um, south band %.2f um, north band %.2f um" \
    $lane_pitch $channel_w $south_h $north_h]
