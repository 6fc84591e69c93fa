# ------------------------------------------------------------------------------
# place_post.tcl
# Setup repair on the placement, reports and DEF
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/reports.tcl

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Setup repair removes buffers on critical paths, port buffers among them, and
# left four lane inputs on logic. Every port buffer is kept from here on, but
# those of the scan ports, whose chain ends the clock tree stage rewires.
set block [ord::get_db_block]
set port_buffers {}
set bare_ports {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[string match scan_* [$bterm getName]]} continue
    set buffered 0
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            lappend port_buffers [$inst getName]
            set buffered 1
        }
    }
    if {!$buffered && [llength [$net getITerms]]} {
        lappend bare_ports [$bterm getName]
    }
}
if {[llength $port_buffers]} {
    set_dont_touch [get_cells $port_buffers]
}
utl::info FLW 962 "[llength $port_buffers] port buffers kept, [llength $bare_ports] ports without one: $bare_ports"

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
