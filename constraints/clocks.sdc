# ------------------------------------------------------------------------------
# clocks.sdc
# Functional clocks of the block
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Core clock
# ------------------------------------------------------------------------------

create_clock -name clk -period 709 [get_ports clk]

set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold  5  [get_clocks clk]

# ------------------------------------------------------------------------------
# Register clock
# ------------------------------------------------------------------------------

# axil_clk is the tile's divide-by-two of the core clock, on a port of its own,
# with its rising edges on every other rising edge of clk.
create_clock -name axil_clk -period 1418 [get_ports axil_clk]

set_clock_uncertainty -setup 21 [get_clocks axil_clk]
set_clock_uncertainty -hold  5  [get_clocks axil_clk]

# ------------------------------------------------------------------------------
# Crossings between clk and axil_clk
# ------------------------------------------------------------------------------

# The crossings are synchronous and timed. The two clock pins may arrive up to
# 20 ps apart at the block boundary, and neither tree sees the other's source,
# so that skew is added to the uncertainty of every path between the domains.
set_clock_uncertainty -from clk      -to axil_clk -setup 41
set_clock_uncertainty -from axil_clk -to clk      -setup 41
set_clock_uncertainty -from clk      -to axil_clk -hold  25
set_clock_uncertainty -from axil_clk -to clk      -hold  25
