# ------------------------------------------------------------------------------
# views.tcl
# Parasitics and timing model at one corner
# ------------------------------------------------------------------------------

# Each corner gets a session of its own. With both corners loaded, the fast
# model takes the slow corner's delays.
set top    $::env(DESIGN_NAME)
set corner $::env(VIEWS_CORNER)
set out    $::env(VIEWS_OUT)

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEWS_BASE)/$top.odb

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The platform's rules hold one model, so the SPEF of every corner is the
# same extraction.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/${top}_$corner.spef
read_spef $out/${top}_$corner.spef

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

# The port budgets count from the tree's mean arrival, which they measure only
# once the tree is marked as built.
set ::clock_tree_built 1
foreach sdc $::env(VIEWS_SDC) {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Boundary paths
# ------------------------------------------------------------------------------

set reports $out/reports
file mkdir $reports

report_checks -path_delay max -from [all_inputs] -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance} > $reports/${corner}_inputs.rpt
report_checks -path_delay max -to [all_outputs] -group_path_count 10 -endpoint_path_count 1 \
    -fields {slew capacitance} > $reports/${corner}_outputs.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 > $reports/${corner}_hold.rpt

# ------------------------------------------------------------------------------
# Timing model
# ------------------------------------------------------------------------------

write_timing_model -library_name ${top}_$corner -cell_name $top $out/${top}_$corner.lib
