# ------------------------------------------------------------------------------
# pins.tcl
# Revision 4: every pin where revision 3 has it
# ------------------------------------------------------------------------------

# Revision 4 drops into the tile in revision 3's place, so each signal pin
# takes the layer, size and place that it has in revision 3's final DEF, read
# as text. The pin placer then finds nothing left to place.
set block [ord::get_db_block]
set def_file $::env(REV4_PIN_DEF)
if {![file exists $def_file]} {
    utl::error FLW 980 "revision 3's layout $def_file is missing: build revisions 1 to 3 first"
}

set channel [open $def_file]
set text [read $channel]
close $channel
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> units]} {
    utl::error FLW 981 "no units in $def_file"
}
set start [string first "\nPINS " $text]
set end   [string first "\nEND PINS" $text]
if {$start < 0 || $end < 0} {
    utl::error FLW 982 "no PINS section in $def_file"
}

set placed 0
foreach entry [split [string range $text $start $end] ";"] {
    if {![regexp {^\s*(?:PINS\s+\d+\s*)?-\s+(\S+)\s+\+\s+NET} [string trimleft $entry "\n"] -> name]} continue
    if {[regexp {SPECIAL|USE (POWER|GROUND)} $entry]} continue
    if {![regexp {LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry -> layer x0 y0 x1 y1]} {
        utl::error FLW 983 "pin $name has no shape in $def_file"
    }
    if {![regexp {(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)} $entry -> x y]} {
        utl::error FLW 984 "pin $name is not placed in $def_file"
    }
    if {[$block findBTerm $name] eq "NULL"} {
        utl::error FLW 985 "pin $name of revision 3 is not a port of revision 4"
    }
    set center_x [expr {double($x + ($x0 + $x1) / 2.0) / $units}]
    set center_y [expr {double($y + ($y0 + $y1) / 2.0) / $units}]
    set width    [expr {double($x1 - $x0) / $units}]
    set height   [expr {double($y1 - $y0) / $units}]
    place_pin -pin_name $name -layer $layer -location [list $center_x $center_y] -pin_size [list $width $height]
    incr placed
}

set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
if {$placed != $signal_ports} {
    utl::error FLW 986 "$placed pins placed from $def_file, the block has $signal_ports"
}
utl::info FLW 987 "$placed pins placed as in $def_file"
