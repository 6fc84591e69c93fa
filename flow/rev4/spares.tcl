# ------------------------------------------------------------------------------
# spares.tcl
# Revision 4: spare cell groups for metal-only changes
# ------------------------------------------------------------------------------

# One group stands at each point of a grid of SPARE_PITCH_X by SPARE_PITCH_Y
# over the core, where the point lies at least SPARE_KEEPOUT from every macro.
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

set core [$block getCoreArea]
set groups 0
set cells  0
set margin [expr {$pitch_x / 2}]
for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax] - $keepout} {incr y $pitch_y} {
    for {set x [expr {[$core xMin] + $margin}]} {$x < [$core xMax] - $keepout} {incr x $pitch_x} {
        if {![spare_free $x $y $blocked]} continue

        set name spare_$groups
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
}

global_connect
utl::info FLW 972 [format "%d spare groups, %d cells, at a pitch of %s by %s um" \
    $groups $cells $::env(SPARE_PITCH_X) $::env(SPARE_PITCH_Y)]
