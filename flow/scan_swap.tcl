# ------------------------------------------------------------------------------
# scan_swap.tcl
# Plain flops replaced by scan flops of the same size
# ------------------------------------------------------------------------------

# The scan flop has two more pins than the plain one, so the master cannot be
# swapped in place. Each flop is rebuilt under its own name with its D, CLK and
# QN nets. SE and SI stay open until the chains are stitched after the first
# global placement.

set db    [ord::get_db]
set block [ord::get_db_block]

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size vt]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
        utl::error FLW 930 "no scan flop for $master"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    incr swapped
}

set left 0
foreach inst [$block getInsts] {
    if {[string match DFF* [[$inst getMaster] getName]]} {
        incr left
    }
}
if {$left} {
    utl::error FLW 931 "$left flops have no scan twin"
}
utl::info FLW 932 "$swapped flops replaced by scan flops"
