# ------------------------------------------------------------------------------
# views_sdc.tcl
# Constraints of one mode, as the timer reads them
# ------------------------------------------------------------------------------

set top $::env(DESIGN_NAME)
set out $::env(VIEWS_OUT)

foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(VIEWS_BASE)/$top.odb
read_spef $::env(VIEWS_SPEF)

# The port budgets name the register nearest the tree's mean arrival, which
# they find only with the tree marked as built and the wires read.
set ::clock_tree_built 1
foreach sdc $::env(VIEWS_SDC) {
    read_sdc $sdc
}

write_sdc $out/${top}_$::env(VIEWS_MODE).sdc
