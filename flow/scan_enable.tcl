# ------------------------------------------------------------------------------
# scan_enable.tcl
# Buffer tree for scan_en, built by location
# ------------------------------------------------------------------------------

# scan_en reaches every flop. Its loads are split into tiles with a leaf
# buffer each, and the leaf buffers into regions with a driver each. The
# resizer then sizes the tree with the rest of the design.

set db     [ord::get_db]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

set leaf_tile   [expr {int(20 * $dbu)}]
set region_tile [expr {int(80 * $dbu)}]
set leaf_cell   [$db findMaster BUFx4_ASAP7_75t_R]
set region_cell [$db findMaster BUFx12_ASAP7_75t_R]

proc buffer_groups {block net tile cell prefix} {
    set groups {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        dict lappend groups "[expr {$x / $tile}],[expr {$y / $tile}]" $iterm
    }

    set index 0
    dict for {key loads} $groups {
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set name   "${prefix}_[incr index]"
        set buffer [odb::dbInst_create $block $cell $name]
        set output [odb::dbNet_create $block "${name}_net"]
        $buffer setLocation [expr {$sum_x / [llength $loads]}] [expr {$sum_y / [llength $loads]}]
        $buffer setPlacementStatus PLACED
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $output
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $output
    }
    return $index
}

# Port buffering may stand between the port and the flops, so the net is
# taken from a flop's SE pin.
set scan_enable NULL
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set scan_enable [[$inst findITerm SE] getNet]
        break
    }
}
set leaves  [buffer_groups $block $scan_enable $leaf_tile   $leaf_cell   scan_en_leaf]
set regions [buffer_groups $block $scan_enable $region_tile $region_cell scan_en_region]
global_connect
utl::info FLW 945 "scan_en tree: $regions region buffers, $leaves leaf buffers"
