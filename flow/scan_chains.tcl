# ------------------------------------------------------------------------------
# scan_chains.tcl
# Scan chains stitched by location, one clock a chain
# ------------------------------------------------------------------------------

# Every chain runs QN to SI, so the data inverts at each flop. The axil_clk
# flops take chains of their own. Within a clock the flops are cut into
# vertical stripes of equal count, one a chain, and each stripe is walked from
# south to north.

set block [ord::get_db_block]
set chains $::env(SCAN_CHAINS)

# ------------------------------------------------------------------------------
# Tracing helpers
# ------------------------------------------------------------------------------

# Follows a net back through buffers, inverters and clock gates to a port.
proc source_port {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set inst   [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[regexp {^ICG} $master]} {
            set net [[$inst findITerm CLK] getNet]
        } else {
            return ""
        }
    }
    return ""
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 940 "port $name is missing"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {block inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

# ------------------------------------------------------------------------------
# Flops by clock
# ------------------------------------------------------------------------------

set domains {}
set first_stages {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [source_port [[$inst findITerm CLK] getNet]]
    if {$clock eq ""} {
        utl::error FLW 941 "no clock port found for [$inst getName]"
    }
    dict lappend domains $clock $inst
    if {[source_port [[$inst findITerm D] getNet]] in {rst_n axil_rst_n}} {
        lappend first_stages $inst
    }
}

# axil_clk gets chains in proportion to its flops, at least one.
set total 0
dict for {clock flops} $domains {
    incr total [llength $flops]
}
set shares {}
set given 0
foreach clock [lsort [dict keys $domains]] {
    if {$clock eq "clk"} continue
    set share [expr {max(1, int(round(double($chains) * [llength [dict get $domains $clock]] / $total)))}]
    dict set shares $clock $share
    incr given $share
}
dict set shares clk [expr {$chains - $given}]

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc by_x {a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }
proc by_y {a b} { expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]} }

set scan_enable [port_net $block scan_en]
set chain 0
set report [open $::env(FLOW_OUT)/reports/scan_chains.rpt w]
puts $report [format "%-6s %-10s %6s  %s" chain clock flops "last flop"]

foreach clock [concat clk [lsort [lsearch -all -inline -not [dict keys $shares] clk]]] {
    set flops [lsort -command by_x [dict get $domains $clock]]
    set count [dict get $shares $clock]
    set size  [expr {int(ceil(double([llength $flops]) / $count))}]

    for {set stripe 0} {$stripe < $count} {incr stripe} {
        set members [lsort -command by_y [lrange $flops [expr {$stripe * $size}] [expr {($stripe + 1) * $size - 1}]]]

        # A chain must not end on the first stage of a reset synchronizer.
        set last [expr {[llength $members] - 1}]
        for {set at $last} {$at > 0 && [lindex $members $at] in $first_stages} {incr at -1} {}
        if {$at != $last} {
            set end [lindex $members $at]
            set members [linsert [lreplace $members $at $at] end $end]
        }

        set previous [port_net $block "scan_in\[$chain\]"]
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            [$inst findITerm SE] connect $scan_enable
            set previous [output_net $block $inst]
        }

        set out [$block findBTerm "scan_out\[$chain\]"]
        set tied [$out getNet]
        $out disconnect
        if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0} {
            foreach iterm [$tied getITerms] {
                set driver [$iterm getInst]
                if {[string match TIE* [[$driver getMaster] getName]] && [llength [$tied getITerms]] == 1} {
                    odb::dbInst_destroy $driver
                }
            }
            if {[llength [$tied getITerms]] == 0} {
                odb::dbNet_destroy $tied
            }
        }
        $out connect $previous

        puts $report [format "%-6d %-10s %6d  %s" $chain $clock [llength $members] [[lindex $members end] getName]]
        incr chain
    }
}
close $report
utl::info FLW 942 "$chain scan chains stitched"
