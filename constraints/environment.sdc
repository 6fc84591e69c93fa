# ------------------------------------------------------------------------------
# environment.sdc
# Boundary, derates and the port budget helper
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Boundary
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load         4                                  [all_outputs]

# Slew limit
set_max_transition 160 [current_design]

# ------------------------------------------------------------------------------
# On-chip variation
# ------------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have only a typical view, so their own delays carry twice the
# derate of the standard cells.
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
    set_timing_derate -late  1.10 -cell_delay [get_lib_cells */$macro]
}

# ------------------------------------------------------------------------------
# Port budgets
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Budgets count from the mean clock arrival at the registers once the tree is
# built, and from the ideal clock before that.
proc port_budget {clock ports delay} {
    set outside [at_mean_arrival $clock]
    set inputs  {}
    set outputs {}
    foreach port $ports {
        if {[get_property $port direction] eq "input"} {
            lappend inputs $port
        } else {
            lappend outputs $port
        }
    }
    if {[llength $inputs]} {
        set_input_delay  {*}$outside -max $delay $inputs
        set_input_delay  {*}$outside -min 0      $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $delay $outputs
        set_output_delay {*}$outside -min 0      $outputs
    }
}
