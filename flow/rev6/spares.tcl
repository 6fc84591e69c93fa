# ------------------------------------------------------------------------------
# spares.tcl
# Revision 6: spare cell groups for metal-only changes
# ------------------------------------------------------------------------------

# Revision 4's groups stood on a grid of SPARE_PITCH_X by SPARE_PITCH_Y over
# the core, where a point lies at least SPARE_KEEPOUT from every macro, which
# left none between the bank rows, where the lane channels are narrower than
# twice the keep-out, and none in the north band between x = 138 and 229 um,
# beside the tag table's register files (Tempest-FBUF Specification, section
# 18.8). Revision 6 keeps that grid and adds two sets: SPARE_CHANNEL_GROUPS
# groups in each lane's channel between its two bank columns, spread evenly
# over the height of the bank rows, and a group at each point of
# SPARE_EXTRA_POINTS (x y pairs in um), for the north band's gap; both sets
# keep SPARE_NEAR_KEEPOUT from the macros.
# A group is a flip-flop, two NAND2, two NOR2, an AOI22, an inverter and a
# BUFx2, all RVT, whose inputs are tied low by a tie cell of the group's own
# and whose outputs are left open. The flip-flop is a plain one, outside the
# scan chains. Its clock pin joins the core clock's net before the tree is
# built, so the tree takes it as a sink of the ungated tree and a metal-only
# change that takes it needs no clock wire of its own. The gates and ties are kept from repair; the flops are
# left free, since the tree builder stops on a flop it may not touch. Detailed
# placement legalizes the groups with the rest.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

set pitch_x [expr {round($::env(SPARE_PITCH_X) * $dbu)}]
set pitch_y [expr {round($::env(SPARE_PITCH_Y) * $dbu)}]
set keepout [expr {round($::env(SPARE_KEEPOUT) * $dbu)}]

set group_cells {
    dff  DFFHQNx1_ASAP7_75t_R
    nand0 NAND2xp33_ASAP7_75t_R
    nand1 NAND2xp33_ASAP7_75t_R
    nor0 NOR2xp33_ASAP7_75t_R
    nor1 NOR2xp33_ASAP7_75t_R
    aoi  AOI22xp33_ASAP7_75t_R
    inv  INVx1_ASAP7_75t_R
    buf  BUFx2_ASAP7_75t_R
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]
foreach {role cell} $group_cells {
    if {[$db findMaster $cell] eq "NULL"} {
        utl::error FLW 970 "spare cell $cell is not in the libraries"
    }
}

set clock_bterm [$block findBTerm clk]
if {$clock_bterm eq "NULL" || [$clock_bterm getNet] eq "NULL"} {
    utl::error FLW 971 "no net on the clk port for the spare flip-flops"
}
set clock_net [$clock_bterm getNet]

# Macro boxes grown by the keep-out
set blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend blocked [list [expr {[$box xMin] - $keepout}] [expr {[$box yMin] - $keepout}] \
                          [expr {[$box xMax] + $keepout}] [expr {[$box yMax] + $keepout}]]
}

proc spare_free {x y blocked} {
    foreach box $blocked {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 0
        }
    }
    return 1
}

# The hook runs inside a procedure, so the group procedure reaches its
# caller's variables by upvar.
proc spare_group {name x y} {
    foreach var {block db tie_master group_cells clock_net groups cells} {
        upvar 1 $var $var
    }
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    set tie_net [odb::dbNet_create $block ${name}_low]
    [$tie findITerm L] connect $tie_net
    $tie setLocation $x $y
    $tie setPlacementStatus PLACED
    $tie setDoNotTouch 1
    incr cells
    set offset [$tie_master getWidth]
    foreach {role cell} $group_cells {
        set master [$db findMaster $cell]
        set inst [odb::dbInst_create $block $master ${name}_$role]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] ne "INPUT"} continue
            set pin [$mterm getName]
            if {$role eq "dff" && $pin eq "CLK"} {
                [$inst findITerm $pin] connect $clock_net
            } else {
                [$inst findITerm $pin] connect $tie_net
            }
        }
        $inst setLocation [expr {$x + $offset}] $y
        $inst setPlacementStatus PLACED
        if {$role ne "dff"} {
            $inst setDoNotTouch 1
        }
        incr offset [$master getWidth]
        incr cells
    }
    incr groups
}

# Width of a group, to centre it in a channel
set group_width [$tie_master getWidth]
foreach {role cell} $group_cells {
    incr group_width [[$db findMaster $cell] getWidth]
}

# The grid of revision 4
set core [$block getCoreArea]
set groups 0
set cells  0
set margin [expr {$pitch_x / 2}]
for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax] - $keepout} {incr y $pitch_y} {
    for {set x [expr {[$core xMin] + $margin}]} {$x < [$core xMax] - $keepout} {incr x $pitch_x} {
        if {![spare_free $x $y $blocked]} continue
        spare_group spare_$groups $x $y
    }
}
set grid_groups $groups

# Boxes of the macros grown by the near keep-out, for the sets below
set near [expr {round($::env(SPARE_NEAR_KEEPOUT) * $dbu)}]
set near_blocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend near_blocked [list [expr {[$box xMin] - $near}] [expr {[$box yMin] - $near}] \
                               [expr {[$box xMax] + $near}] [expr {[$box yMax] + $near}]]
}
proc group_free {x y width blocked} {
    upvar 1 block block
    set height [[lindex [$block getRows] 0] getSite]
    set height [$height getHeight]
    foreach {px py} [list $x $y [expr {$x + $width}] $y $x [expr {$y + $height}] [expr {$x + $width}] [expr {$y + $height}]] {
        if {![spare_free $px $py $blocked]} {
            return 0
        }
    }
    return 1
}

# Lane channels: between the two bank columns of each lane, over the height
# of the two bank rows
set lane_banks [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    if {![regexp {gen_lane\W*(\d+)\W*\.} [$inst getName] -> lane]} continue
    dict lappend lane_banks $lane [$inst getBBox]
}
set channel_groups 0
set per_channel $::env(SPARE_CHANNEL_GROUPS)
foreach lane [lsort -integer [dict keys $lane_banks]] {
    set boxes [dict get $lane_banks $lane]
    set xs [lsort -integer -unique [lmap box $boxes {$box xMin}]]
    if {[llength $xs] != 2} {
        utl::error FLW 973 "lane $lane's banks do not stand in two columns"
    }
    set left_edge  [tcl::mathfunc::max {*}[lmap box $boxes {expr {[$box xMin] == [lindex $xs 0] ? [$box xMax] : -1}}]]
    set right_edge [lindex $xs 1]
    set bottom [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
    set top    [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
    set x [expr {($left_edge + $right_edge - $group_width) / 2}]
    for {set k 0} {$k < $per_channel} {incr k} {
        set y [expr {$bottom + ($top - $bottom) * (2 * $k + 1) / (2 * $per_channel)}]
        if {![group_free $x $y $group_width $near_blocked]} {
            utl::error FLW 974 "no room for a spare group in lane $lane's channel at y = [expr {$y / $dbu}] um"
        }
        spare_group spare_$groups $x $y
        incr channel_groups
    }
}

# Points of the north band's gap
set extra_groups 0
foreach {ux uy} $::env(SPARE_EXTRA_POINTS) {
    set x [expr {round($ux * $dbu)}]
    set y [expr {round($uy * $dbu)}]
    if {![group_free $x $y $group_width $near_blocked]} {
        utl::error FLW 975 "spare point ($ux, $uy) lies on a macro or its keep-out"
    }
    spare_group spare_$groups $x $y
    incr extra_groups
}

global_connect
utl::info FLW 972 [format "%d spare groups, %d cells: %d on a grid of %s by %s um, %d in lane channels, %d at given points" \
    $groups $cells $grid_groups $::env(SPARE_PITCH_X) $::env(SPARE_PITCH_Y) $channel_groups $extra_groups]
