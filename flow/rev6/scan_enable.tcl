# ------------------------------------------------------------------------------
# scan_enable.tcl
# Revision 6: buffer tree for scan_en, built by location, sized for slew
# ------------------------------------------------------------------------------

# Timing-driven placement buffers scan_en like any other net, into long chains
# of buffers and inverter pairs against its port budget. That tree is taken
# out here and a balanced one built in its place, then marked dont_touch, so
# later repairs keep it.

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Take out the placer's tree
# ------------------------------------------------------------------------------

set port_net [[$block findBTerm scan_en] getNet]
set queue    [list $port_net]
set removed  0
while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB|INV|CKINV|CKBUF)} [[$inst getMaster] getName]]} continue
        set output [[$inst findITerm Y] getNet]
        foreach load [$output getITerms] {
            if {[$load isInputSignal]} {
                $load disconnect
                $load connect $port_net
            }
        }
        lappend queue $port_net
        odb::dbInst_destroy $inst
        if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
            odb::dbNet_destroy $output
        }
        incr removed
    }
    set queue [lsort -unique $queue]
    if {$removed > 100000} break
}

# Every load left on the port net must now be an SE pin.
foreach iterm [$port_net getITerms] {
    if {[[$iterm getMTerm] getName] ne "SE"} {
        utl::error FLW 946 "scan_en reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}

# ------------------------------------------------------------------------------
# Build the tree
# ------------------------------------------------------------------------------

# Loads are halved along their longer side until each group is small enough
# for one buffer at its centre. Each level then drives the buffers of the
# level below, up to a single root on the port net.
proc halve {loads limit} {
    if {[llength $loads] <= $limit} {
        return [list $loads]
    }
    set xs {}
    set ys {}
    foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
    }
    set index [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
    set sorted [lsort -command [list by_axis $index] $loads]
    set half   [expr {[llength $sorted] / 2}]
    concat [halve [lrange $sorted 0 [expr {$half - 1}]] $limit] [halve [lrange $sorted $half end] $limit]
}

proc by_axis {index a b} {
    expr {[lindex [[$a getInst] getLocation] $index] - [lindex [[$b getInst] getLocation] $index]}
}

proc buffer_level {block net loads cell limit prefix} {
    set inputs {}
    set index 0
    foreach group [halve $loads $limit] {
        set sum_x 0
        set sum_y 0
        foreach iterm $group {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set name   "${prefix}_[incr index]"
        set buffer [odb::dbInst_create $block $cell $name]
        set output [odb::dbNet_create $block "${name}_net"]
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        foreach iterm $group {
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
        lappend inputs [$buffer findITerm A]
    }
    return $inputs
}

# Revision 1's tree gave each leaf buffer 16 loads, which took 1,199 leaves,
# and repair_design then put 960 repeaters between the levels: 2,341 cells and
# 375 um2 in revision 4 for a net that is constant in use and has the 4 ns
# shift period to settle. scan_en needs only the 120 ps transition limit. The
# levels below (SCAN_EN_LEVELS: cell and loads a buffer, leaf first) give each
# leaf more loads and each level fewer buffers.
set levels $::env(SCAN_EN_LEVELS)
set loads [$port_net getITerms]
set level 0
foreach {cell limit} $levels {
    if {[llength $loads] <= 1} break
    set loads [buffer_level $block $port_net $loads [$db findMaster $cell] $limit scan_en_[incr level]]
}

# Long wires between the levels get repeaters for slew and load, and the
# whole tree is frozen after that.
repair_design

set queue [list $port_net]
set buffers 0
while {[llength $queue]} {
    set net   [lindex $queue 0]
    set queue [lrange $queue 1 end]
    $net setDoNotTouch 1
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB|INV|CKINV|CKBUF)} [[$inst getMaster] getName]]} continue
        $inst setDoNotTouch 1
        lappend queue [[$inst findITerm Y] getNet]
        incr buffers
    }
}

global_connect
utl::info FLW 945 "scan_en tree: $removed placer buffers out, $buffers buffers in $level levels"
