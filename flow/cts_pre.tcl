# ------------------------------------------------------------------------------
# cts_pre.tcl
# Clock wires on M5, bank clock pins off the tree
# ------------------------------------------------------------------------------

# The platform's clock wire estimate (51 ohm/um) is far above M5, on which the
# trunks run, and overbuilds the tree.
set_wire_rc -clock -layer M5

# The banks are left out of the tree and hung on an earlier tap once it is
# built (cts_post.tcl), so that they are clocked ahead of the flops that drive
# them and their 50 ps hold needs few buffers.
set block [ord::get_db_block]
set ::bank_clocks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set iterm [$inst findITerm clk]
    dict set ::bank_clocks [$inst getName] [[$iterm getNet] getName]
    $iterm disconnect
}
utl::info FLW 950 "[dict size $::bank_clocks] bank clock pins taken off the tree"
