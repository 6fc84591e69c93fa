# ------------------------------------------------------------------------------
# repair_cells.tcl
# Revision 6: buffers and hold cells that timing repair may use
# ------------------------------------------------------------------------------

# RVT buffers stay barred, for revision 1's reason (flow/repair_cells.tcl).
source $::env(FLOW_SCRIPTS)/repair_cells.tcl

# The platform bars every *xp* cell, and with them the kit's hold cells
# HB1xp67 to HB4xp67, so revision 4's hold repair used 6,191 LVT buffers
# (BUFx2 and BUFx4). The LVT hold cells give about 1.7 times the delay of an
# LVT buffer of the same area at FF (HB4xp67: 31.6 ps against BUFx4's 19.0 ps
# at 10 ps slew and 0.72 fF), and scale from FF to SS as the buffers do (1.78
# and 1.70 times), so the lane inputs lose no more setup for the same hold.
unset_dont_use [get_lib_cells $::env(REPAIR_HOLD_CELLS)]
