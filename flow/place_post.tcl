# ------------------------------------------------------------------------------
# place_post.tcl
# Setup repair on the placement, reports and DEF
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/reports.tcl

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Setup repair removes buffers on critical paths, port buffers among them, and
# placement left some ports on logic. Each switching port gets a buffer here
# if it has none, and every port buffer is kept from here on. Those of the
# scan ports are kept only once the clock tree stage has rewired the chain
# ends.
set block [ord::get_db_block]
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set port_buffers {}
set bare_ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in $clock_ports} continue
    if {![llength [$net getITerms]]} continue
    set scan [string match scan_* [$bterm getName]]
    set buffered 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            if {!$scan} {
                lappend port_buffers [$inst getName]
            }
            set buffered 1
        }
    }
    if {$buffered} continue
    lappend bare_ports [$bterm getName]
    set buffer [insert_buffer -buffer_cell $::env(PORT_BUFFER) -net [get_nets [$net getName]] \
                    -buffer_name port_buffer -net_name port_net]
    if {!$scan} {
        lappend port_buffers [get_full_name $buffer]
    }
}
set_dont_touch [get_cells $port_buffers]
utl::info FLW 962 "[llength $port_buffers] port buffers kept, [llength $bare_ports] added: $bare_ports"

# ------------------------------------------------------------------------------
# Setup repair
# ------------------------------------------------------------------------------

# The flow repairs timing only after the clock tree. A setup pass here gives
# the placement's own slack, with ideal clocks, before the tree is judged.
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

save_stage place
