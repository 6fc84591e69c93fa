# ------------------------------------------------------------------------------
# cts_pre.tcl
# Revision 4: clock wires on M5, gate sizes, bank gates off the tree
# ------------------------------------------------------------------------------

# The platform's clock wire estimate (51 ohm/um) is far above M5, on which the
# trunks run, and overbuilds the tree.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# Every clock gate is written as ICGx1 RVT. The layout sets each kind to an LVT
# gate that scales with the corner as the tree's buffers do (revision 1's
# reason for the lane gates), at the drive its load needs.
set sizes [list \
    *.u_gate.u_icg        $::env(CTS_LANE_GATE) \
    *.u_clock_gate.u_icg  $::env(CTS_BANK_GATE) \
    *.u_write_gate.u_icg  $::env(CTS_PORT_GATE) \
    *.u_read_gate.u_icg   $::env(CTS_PORT_GATE) \
    *.u_entry_gate.u_icg  $::env(CTS_ENTRY_GATE)]
set swapped {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ICGx1_ASAP7_75t_R"} continue
    foreach {pattern cell} $sizes {
        if {[string match $pattern [$inst getName]]} {
            $inst swapMaster [[ord::get_db] findMaster $cell]
            dict incr swapped $pattern
            break
        }
    }
}
utl::info FLW 949 "clock gates set in size: $swapped"

# The banks' gates are left out of the tree and hung on an earlier tap once it
# is built (cts_post.tcl), so that the banks are clocked ahead of the flops
# that drive them and their 50 ps hold needs few buffers. Each gate drives its
# bank's clock pin alone and stands beside it.
set ::bank_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set gate_net [[$inst findITerm clk] getNet]
    set gate [[$gate_net getFirstOutput] getInst]
    if {![string match *.u_clock_gate.u_icg [$gate getName]]} {
        utl::error FLW 955 "bank [$inst getName] is not clocked by its gate"
    }
    set iterm [$gate findITerm CLK]
    dict set ::bank_clocks [$gate getName] [list [$inst getName] [[$iterm getNet] getName]]
    $iterm disconnect
}
utl::info FLW 950 "[dict size $::bank_clocks] bank clock gates taken off the tree"

# The register files' port gates are left out of the tree as well, and hung on
# the ungated tree after it is built (cts_post.tcl) at the net from which each
# port's clock pin is reached as the ungated flops are. On the tree, each gate
# was balanced as a sink and its port came a gate and a buffer late, which the
# read path from the descriptor queue to the splitter cannot spare.
set ::port_clocks {}
foreach inst [$block getInsts] {
    if {![string match fakeregfile* [[$inst getMaster] getName]]} continue
    foreach pin {wclk rclk} {
        set gate [[[[$inst findITerm $pin] getNet] getFirstOutput] getInst]
        if {![string match *_gate.u_icg [$gate getName]]} {
            utl::error FLW 956 "[$inst getName]/$pin is not clocked by its gate"
        }
        dict set ::port_clocks [$gate getName] [list [$inst getName] $pin]
        [$gate findITerm CLK] disconnect
    }
}
utl::info FLW 957 "[dict size $::port_clocks] register file port gates taken off the tree"
