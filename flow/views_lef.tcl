# ------------------------------------------------------------------------------
# views_lef.tcl
# LEF abstract of the routed block
# ------------------------------------------------------------------------------

set top $::env(DESIGN_NAME)

read_db $::env(VIEWS_BASE)/$top.odb

write_abstract_lef $::env(VIEWS_OUT)/$top.lef
