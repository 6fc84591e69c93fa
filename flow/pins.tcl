# ------------------------------------------------------------------------------
# pins.tcl
# Pin sides by interface
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set die_w [expr {double([$die xMax]) / $dbu}]
set die_h [expr {double([$die yMax]) / $dbu}]

# The bank rows, found by query, give the lane pitch and the bands.
set bank_x {}
set bank_y {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set box [$inst getBBox]
        lappend bank_x [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]
        lappend bank_y [expr {double([$box yMin]) / $dbu}] [expr {double([$box yMax]) / $dbu}]
    }
}
set banks_west  [tcl::mathfunc::min {*}$bank_x]
set banks_east  [tcl::mathfunc::max {*}$bank_x]
set banks_south [tcl::mathfunc::min {*}$bank_y]
set banks_north [tcl::mathfunc::max {*}$bank_y]

proc ports {pattern} {
    get_ports -quiet $pattern
}

proc span {low high} {
    format "%.3f-%.3f" $low $high
}

# ------------------------------------------------------------------------------
# North: AXI4 read
# ------------------------------------------------------------------------------

# R data is spread evenly over the middle 60 % of the edge in bit order, so
# that the R and fill registers line up under it at the middle of the north
# band. The other AXI4 pins take the rest of the edge.
set rdata [get_ports m_axi_rdata*]
set count [llength $rdata]
set low   [expr {0.2 * $die_w}]
set step  [expr {0.6 * $die_w / $count}]
for {set bit 0} {$bit < $count} {incr bit} {
    place_pin -pin_name "m_axi_rdata\[$bit\]" -layer M5 -force_to_die_boundary \
        -location [list [expr {$low + ($bit + 0.5) * $step}] $die_h]
}
set_io_pin_constraint -pin_names [ports {m_axi_ar* m_axi_rid* m_axi_rresp* m_axi_rvalid m_axi_rready m_axi_rlast}] \
    -region top:*

# ------------------------------------------------------------------------------
# South: lane ports, each under its own lane
# ------------------------------------------------------------------------------

# Lane vectors are packed by lane, so bit i of a port of width W belongs to
# lane i / (W / LANES).
set lanes [llength [get_ports lane_rd_valid*]]
set lane_pitch [expr {($banks_east - $banks_west) / $lanes}]

set widths {}
foreach bterm [$block getBTerms] {
    if {[regexp {^(lane_\w+)\[(\d+)\]$} [$bterm getName] -> base bit]} {
        if {![dict exists $widths $base] || $bit + 1 > [dict get $widths $base]} {
            dict set widths $base [expr {$bit + 1}]
        }
    }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
    set names {}
    dict for {base width} $widths {
        set per_lane [expr {$width / $lanes}]
        for {set bit [expr {$lane * $per_lane}]} {$bit < ($lane + 1) * $per_lane} {incr bit} {
            lappend names "$base\[$bit\]"
        }
    }
    set low  [expr {$banks_west + $lane * $lane_pitch + 1.0}]
    set high [expr {$banks_west + ($lane + 1) * $lane_pitch - 1.0}]
    set_io_pin_constraint -pin_names [get_ports $names] -region bottom:[span $low $high]
}

# ------------------------------------------------------------------------------
# West: frontier, register port, clocks, resets and scan
# ------------------------------------------------------------------------------

set middle_y [expr {($banks_south + $banks_north) / 2}]

set_io_pin_constraint -pin_names [ports fr_*]      -region left:[span $banks_north $die_h]
set_io_pin_constraint -pin_names [ports s_axil_*]  -region left:[span 0 $banks_south]
set_io_pin_constraint -pin_names [ports {clk axil_clk}] \
    -region left:[span [expr {$middle_y - 4}] [expr {$middle_y + 4}]]
set_io_pin_constraint -pin_names [ports {rst_n axil_rst_n test_mode scan_en}] \
    -region left:[span [expr {$middle_y - 24}] [expr {$middle_y + 24}]]
set_io_pin_constraint -pin_names [ports {scan_in* scan_out*}] \
    -region left:[span $banks_south $banks_north]
