# ------------------------------------------------------------------------------
# save_final.tcl
# Final reports and DEF
# ------------------------------------------------------------------------------

source $::env(FLOW_SCRIPTS)/reports.tcl

# The stock report reads the extracted parasitics once, which left hold at the
# fast corner 4 ps better than sign-off found. Each corner gets them here.
foreach corner {WC BC} {
    read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

source $::env(FLOW_SCRIPTS)/clock_report.tcl
clock_report $::env(FLOW_OUT)/reports/final_clock.rpt

save_stage final
