# ------------------------------------------------------------------------------
# views_func.sdc
# Functional constraints for the block's timing models
# ------------------------------------------------------------------------------

set views_constraints [file normalize [file join [file dirname [file normalize [info script]]] .. constraints]]
if {![file exists [file join $views_constraints func.sdc]] && [info exists ::env(CONSTRAINTS_DIR)]} {
    set views_constraints $::env(CONSTRAINTS_DIR)
}

# ------------------------------------------------------------------------------
# Clock ports without a driving cell
# ------------------------------------------------------------------------------

# A timing model must not carry a driving cell in its clock arcs, because the
# tile's own tree times whatever drives clk and axil_clk. func.sdc is therefore
# read with its set_driving_cell applied to the data inputs only.
set views_clock_ports {clk axil_clk}

rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {
    set data {}
    foreach port [lindex $args end] {
        if {[get_full_name $port] ni $::views_clock_ports} {
            lappend data $port
        }
    }
    if {[llength $data]} {
        views_set_driving_cell {*}[lrange $args 0 end-1] $data
    }
}

source [file join $views_constraints func.sdc]

rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell
