# ------------------------------------------------------------------------------
# repair_cells.tcl
# Buffers that timing repair may use
# ------------------------------------------------------------------------------

# Hold repair picked RVT buffers, which take 2.4 times as long at SS as at FF.
# Every lane input carries 30 to 50 ps of hold delay at FF, and in RVT that cost
# 110 ps at SS on a path with about 150 ps of room. LVT and SLVT buffers give the
# same delay at FF for less at SS.
set_dont_use [get_lib_cells $::env(REPAIR_DONT_USE)]
