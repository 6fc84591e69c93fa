# ------------------------------------------------------------------------------
# cts_pre.tcl
# Clock wires on M5, lane gate size, bank clock pins off the tree
# ------------------------------------------------------------------------------

# The platform's clock wire estimate (51 ohm/um) is far above M5, on which the
# trunks run, and overbuilds the tree.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# The lane clock gates are written as ICGx1 RVT, which takes 50 ps at SS and
# 20 at FF into a lane tree. The tree is balanced at SS, so the ungated
# branches were padded with LVT buffers to match it, and at FF they then came
# 35 ps after the gated flops, which set the hold of every lane input. An LVT
# gate of three times the drive scales with the corner as the buffers do.
set lane_gate [[ord::get_db] findMaster $::env(CTS_LANE_GATE)]
set swapped 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R" && [string match *u_gate.u_icg [$inst getName]]} {
        $inst swapMaster $lane_gate
        incr swapped
    }
}
utl::info FLW 949 "$swapped lane clock gates set to $::env(CTS_LANE_GATE)"

# The banks are left out of the tree and hung on an earlier tap once it is
# built (cts_post.tcl), so that they are clocked ahead of the flops that drive
# them and their 50 ps hold needs few buffers.
set ::bank_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set iterm [$inst findITerm clk]
    dict set ::bank_clocks [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
}
utl::info FLW 950 "[dict size $::bank_clocks] bank clock pins taken off the tree"
