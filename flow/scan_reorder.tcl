# ------------------------------------------------------------------------------
# scan_reorder.tcl
# Scan chains reordered by clock leaf once the tree stands
# ------------------------------------------------------------------------------

# Each chain keeps its flops, its ports and its clock. Within the chain the
# flops are walked leaf buffer by leaf buffer, so most hops join flops of one
# leaf, whose clocks arrive together, and the hold repair of the shift paths
# needs few buffers.

set block [ord::get_db_block]

proc repeater {inst} {
    regexp {^(BUF|HB|INV|CKINV|CKBUF)} [[$inst getMaster] getName]
}

# Next flop of a chain from a net, or the scan output, through repeaters.
proc chain_next {net port} {
    set queue [list $net]
    set passed {}
    for {set step 0} {$step < 64 && [llength $queue]} {incr step} {
        set next_queue {}
        foreach net $queue {
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $port} {
                    return [list port $bterm $passed]
                }
            }
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "SI"} {
                    return [list flop $inst $passed]
                }
                if {[repeater $inst] && [$iterm isInputSignal]} {
                    lappend passed $inst
                    lappend next_queue [[$inst findITerm Y] getNet]
                }
            }
        }
        set queue $next_queue
    }
    return {}
}

proc leaf_of {inst} {
    set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
    if {$driver eq "NULL"} {
        return ""
    }
    return [$driver getInst]
}

proc from_reset_port {net} {
    for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [expr {[$bterm getName] in {rst_n axil_rst_n}}]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || ![repeater [$driver getInst]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

proc input_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc by_place {a b} {
    lassign $a ax ay
    lassign $b bx by
    expr {$ay != $by ? $ay - $by : $ax - $bx}
}

set chains $::env(SCAN_CHAINS)
set moved 0
set orphans {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set port_in  [$block findBTerm "scan_in\[$chain\]"]
    set port_out "scan_out\[$chain\]"

    # Walk the chain as stitched
    set head  [$port_in getNet]
    set flops {}
    set step  [chain_next $head $port_out]
    set first_net ""
    while {[lindex $step 0] eq "flop"} {
        set inst [lindex $step 1]
        if {$first_net eq ""} {
            set first_net [[$inst findITerm SI] getNet]
        }
        lappend flops $inst
        lappend orphans {*}[lindex $step 2]
        set step [chain_next [[$inst findITerm QN] getNet] $port_out]
    }
    if {[lindex $step 0] ne "port"} {
        utl::error FLW 960 "chain $chain does not reach $port_out"
    }
    lappend orphans {*}[lindex $step 2]

    # Order: leaves by place, flops by place within a leaf
    set groups {}
    foreach inst $flops {
        dict lappend groups [leaf_of $inst] $inst
    }
    set keyed {}
    dict for {leaf members} $groups {
        set sorted [lsort -command {apply {{a b} {by_place [$a getLocation] [$b getLocation]}}} $members]
        lappend keyed [list [$leaf getLocation] $sorted]
    }
    set order {}
    foreach entry [lsort -command {apply {{a b} {by_place [lindex $a 0] [lindex $b 0]}}} $keyed] {
        lappend order {*}[lindex $entry 1]
    }

    # A chain must not end on the first stage of a reset synchronizer.
    set last [lindex $order end]
    if {[from_reset_port [[$last findITerm D] getNet]] && [llength $order] > 1} {
        set order [linsert [lrange $order 0 end-1] end-1 $last]
    }

    # Stitch again in the new order
    foreach inst $flops {
        [$inst findITerm SI] disconnect
    }
    set previous $first_net
    foreach inst $order {
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
    }
    set out [$block findBTerm $port_out]
    set driver [[$out getNet] getFirstOutput]
    if {$driver ne "NULL" && [repeater [$driver getInst]]} {
        set sink [[$driver getInst] findITerm A]
        $sink disconnect
        $sink connect $previous
    } else {
        $out disconnect
        $out connect $previous
    }
    incr moved [llength $order]
}

# Repeaters that served only the old hops drive nothing now.
set removed 0
set orphans [lsort -unique $orphans]
for {set round 0} {$round < 4} {incr round} {
    set kept {}
    foreach inst $orphans {
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [input_count $net] == 0} {
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $net
            incr removed
        } else {
            lappend kept $inst
        }
    }
    set orphans $kept
}
utl::info FLW 961 "$moved scan flops reordered by clock leaf, $removed idle repeaters removed"
