# ------------------------------------------------------------------------------
# clock_report.tcl
# Bank clock advance, bank hold buffers and clock slew
# ------------------------------------------------------------------------------

proc mean_of {pins property} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set time [get_property $pin $property]
        if {$time eq ""} continue
        set sum [expr {$sum + $time}]
        incr count
    }
    expr {$count ? $sum / $count : "nan"}
}

# Late arrivals are the slow corner's and early ones the fast corner's, as
# the two corners are loaded together.
proc clock_report {file} {
    set block  [ord::get_db_block]
    set report [open $file w]

    # Bank clock advance
    puts $report "Bank clock advance by lane, mean of the lane's flops minus mean of its banks (ps)"
    puts $report [format "%-5s %9s %9s %11s %9s %9s %11s %13s" lane flops_SS banks_SS advance_SS \
                      flops_FF banks_FF advance_FF hold_buffers]
    for {set lane 0} {$lane < 8} {incr lane} {
        set flop_pins [get_pins -quiet "gen_lane\\\[$lane\\\].u_lane.*/CLK"]
        set bank_pins [get_pins -quiet "gen_lane\\\[$lane\\\].u_lane.gen_bank*/clk"]
        set row [list $lane]
        foreach property {arrival_max_rise arrival_min_rise} {
            set flops [mean_of $flop_pins $property]
            set banks [mean_of $bank_pins $property]
            lappend row $flops $banks [expr {$flops - $banks}]
        }

        set hold 0
        foreach inst [$block getInsts] {
            if {![[$inst getMaster] isBlock]} continue
            if {![string match "gen_lane\\\[$lane\\\].u_lane.gen_bank*" [$inst getName]]} continue
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
                set net [$iterm getNet]
                for {set depth 0} {$depth < 32} {incr depth} {
                    set driver [$net getFirstOutput]
                    if {$driver eq "NULL"} break
                    set buffer [$driver getInst]
                    if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} break
                    if {[string match hold* [$buffer getName]]} {
                        incr hold
                    }
                    set net [[$buffer findITerm A] getNet]
                }
            }
        }
        lappend row $hold
        puts $report [format "%-5s %9.1f %9.1f %11.1f %9.1f %9.1f %11.1f %13d" {*}$row]
    }

    # Clock slew at every pin of the clock network
    set slews {}
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
            set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
            if {![llength $pin] || ![sta::is_clock $pin]} continue
            set slew [get_property $pin slew_max]
            if {$slew ne ""} {
                lappend slews [list $slew [get_full_name $pin]]
            }
        }
    }
    set slews [lsort -real -decreasing -index 0 $slews]
    set over 0
    foreach item $slews {
        if {[lindex $item 0] > 120.0} { incr over }
    }
    puts $report ""
    puts $report [format "Clock network pins: %d, slowest slew %.1f ps, over 120 ps: %d" \
                      [llength $slews] [lindex $slews 0 0] $over]
    foreach item [lrange $slews 0 9] {
        puts $report [format "  %7.1f  %s" {*}$item]
    }
    close $report
}
