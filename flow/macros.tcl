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
# pin edges of all four banks face the channel. Neighbouring lanes stand back
# to back. Macros never abut: the banks' M4 supply rails end 48 nm inside their
# edges, and the rule for wide metal wants 72 nm to the next shape, so columns
# keep at least 0.1 um apart on the site grid and rows 0.288 um on the tracks.
set macro_gap_x  0.1
set macro_gap_y  0.288
set column_w     [snap_up [expr {$bank_w + $macro_gap_x}] 0.054]
set row_h        [expr {$bank_h + $macro_gap_y}]
set lane_pitch   [snap_down [expr {$core_w / $lanes}] 0.054]
set channel_w    [expr {$lane_pitch - 2 * $column_w}]

# The bands north and south of the banks share what the two rows leave.
set band_h       [expr {$core_h - 2 * $row_h}]
set south_h      [snap_down [expr {$band_h / 2}] 2.16]
set north_h      [expr {$band_h - $south_h}]
set bank_y       [expr {$core_lly + $south_h}]

dict for {lane lane_banks} $banks {
    set lane_x [expr {$core_llx + $lane * $lane_pitch}]
    dict for {bank inst} $lane_banks {
        set column [expr {$bank / 2}]
        set row    [expr {$bank % 2}]
        set y      [expr {$bank_y + $row * $row_h}]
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

# The two tag RAMs stand just above the banks at the middle of the north band,
# beside the fill register, with a column of drivers between them. Lanes meet
# back to back under them, so the lane channels stay open. Their pins sit
# 0.12 um apart, and a supply strap of the grid over or beside the pin column
# (M5 at 5.4 um, M7 at 21.6 um, pdn.tcl) left the router spacing faults and
# shorts at every pin. Each pin edge is therefore put midway between two M5
# strap pairs and at least 2 um from an M7 pair.
proc clear_of_straps {x direction} {
    global core_llx
    set first [expr {$core_llx + 3.096}]
    set k [expr {$direction > 0 ? int(ceil(($x - $first) / 5.4)) : int(floor(($x - $first) / 5.4))}]
    while 1 {
        set edge [expr {$first + $k * 5.4}]
        set m7 [expr {fmod($edge - $core_llx - 2.0, 21.6)}]
        if {$m7 > 1.536 + 2.0 && $m7 < 21.6 - 2.0} {
            return [snap_down $edge 0.054]
        }
        incr k $direction
    }
}

set tag_master [[lindex $tag_rams 0] getMaster]
set tag_w      [expr {double([$tag_master getWidth]) / $dbu}]
set middle_x   [expr {$core_llx + ($lanes / 2) * $lane_pitch}]
set tag_y      [expr {$bank_y + 2 * $row_h + 2 * $macro_gap_y}]
set tag_x      [clear_of_straps [expr {$middle_x + 2.0}] 1]

place_block [lindex $tag_rams 1] $tag_x $tag_y R0
place_block [lindex $tag_rams 0] [clear_of_straps [expr {$tag_x - $tag_w - 8.0}] -1] $tag_y R0

# ------------------------------------------------------------------------------
# Descriptor queue RAMs
# ------------------------------------------------------------------------------

# Stacked in the north-west corner, flush with both edges, pins facing east.
set queue_master [[lindex $queue_rams 0] getMaster]
set queue_h      [expr {double([$queue_master getHeight]) / $dbu}]
set queue_y      [snap_down [expr {$core_ury - $queue_h}] 0.048]
foreach inst $queue_rams {
    place_block $inst $core_llx $queue_y MY
    set queue_y [snap_down [expr {$queue_y - $queue_h - $macro_gap_y}] 0.048]
}

# ------------------------------------------------------------------------------
# Pin fronts of the register files
# ------------------------------------------------------------------------------

# The register files have a pin every 0.12 um. With cells right up to the
# pin edge the router reached many pins by vias whose M4 ends broke spacing to
# the supply rails inside the macro, so a strip in front of the pins is kept
# free of cells for planar M4 access.
set front 3.0
foreach inst [concat $tag_rams $queue_rams] {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
        set x0 [expr {[$box xMin] - round($front * $dbu)}]
        set x1 [$box xMin]
    } else {
        set x0 [$box xMax]
        set x1 [expr {[$box xMax] + round($front * $dbu)}]
    }
    odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]
}

utl::info FLW 911 [format "lane pitch %.3f um, channel %.3f um, south band %.2f um, north band %.2f um" \
    $lane_pitch $channel_w $south_h $north_h]
