# ------------------------------------------------------------------------------
# late_change.sdc
# Revision 2 hold and slew limits, read after a mode
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Hold uncertainty
# ------------------------------------------------------------------------------

foreach clock [all_clocks] {
    set_clock_uncertainty -hold 10 $clock
}

# The 20 ps of skew between the two clock pins stays on top of the new hold
# uncertainty for the crossings. Only the functional modes have both clocks.
if {[llength [get_clocks -quiet {clk axil_clk}]] == 2} {
    set_clock_uncertainty -from clk      -to axil_clk -hold 30
    set_clock_uncertainty -from axil_clk -to clk      -hold 30
}

# ------------------------------------------------------------------------------
# Slew limit
# ------------------------------------------------------------------------------

set_max_transition 120 [current_design]
