# ------------------------------------------------------------------------------
# ports.sdc
# Functional port budgets and reset bounds
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Interfaces
# ------------------------------------------------------------------------------

#           clock     ports                   budget
port_budget clk       [get_ports lane_*]      460
port_budget clk       [get_ports m_axi_*]     320
port_budget clk       [get_ports fr_*]        280
port_budget axil_clk  [get_ports s_axil_*]    640

# Scan ports get 40% of the core period, so that the layout times and repairs
# the chains alongside the function.
port_budget clk       [get_ports {scan_en test_mode scan_in* scan_out*}]  284

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# rst_n and axil_rst_n have no clock at the tile. Each feeds its own reset
# synchronizer, and under test_mode the bypass behind it. The zero port delay
# only marks them as constrained.
port_budget clk       [get_ports rst_n]       0
port_budget axil_clk  [get_ports axil_rst_n]  0

# A deassertion must reach the core reset synchronizer, or under test_mode the
# reset pipeline behind it, within one clk period. The bound replaces the setup
# check, and clock latency plays no part because the source has no clock.
set_max_delay 709 -ignore_clock_latency -from [get_ports rst_n]

# The same bound for the register block reset, in one axil_clk period.
set_max_delay 1418 -ignore_clock_latency -from [get_ports axil_rst_n]

# The synchronizers resolve any arrival time of the raw resets, so no hold check
# applies to them.
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]
