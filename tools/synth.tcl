# ------------------------------------------------------------------------------
# synth.tcl
# gatesyn script for tempest_fbuf
# ------------------------------------------------------------------------------

# gatesyn tools/synth.tcl OUT_DIR LANES SDC VTS RTL_FILES..
set out_dir   [lindex $argv 0]
set lanes     [lindex $argv 1]
set sdc_file  [lindex $argv 2]
set vts       [lindex $argv 3]
set rtl_files [lrange $argv 4 end]
set top       tempest_fbuf

set_thread_count 8

# ------------------------------------------------------------------------------
# Libraries
# ------------------------------------------------------------------------------

# The first file sets the units (ps, fF). The macros have only a typical view
# and come last.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt $vts {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46} {
    read_liberty $lib_dir/$macro.lib
}

# Flops are limited to DFFHQNx1 to x3, which the layout swaps for the SDFH scan
# flops of the same size. The others have no scan twin, and no scan flop has an
# asynchronous set or reset.
set_dont_use {
    DFFHQx4_*
    DFFASRHQNx1_*
    DFFL*
    SDF*
}

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

# Registers keep their names and polarity, so that the RTL and equivalence
# checks pair them one to one. Constant and equal registers stay too.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top -parameter LANES=$lanes $rtl_files
link_design

# Reset synchronizer stages, their scan bypass and lane clock gates stay as
# written
set_dont_touch [get_cells {*.reset_meta* *.reset_sync* *.u_bypass_*}]
set_dont_touch [get_cells *.u_icg]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

read_sdc -read_dir /opt/signoff $sdc_file

# Port budgets count from the mean clock arrival at the registers, so the tree's
# latency cancels at the ports as it does between registers. Ideal clocks model
# that. Without this line the estimate credits every input with the whole tree
# and charges every output with it.
set_clock_latency 0 [all_clocks]

# A copy with the shared files written in place of their source lines, so that
# the netlist's constraints stand alone beside it.
proc inline_sdc {file} {
    set channel [open $file]
    set text ""
    foreach line [split [read -nonewline $channel] "\n"] {
        if {[regexp {^source \[file join \$constraints_dir (\S+)\]$} $line -> name]} {
            append text [inline_sdc [file join [file dirname $file] $name]]
        } else {
            append text $line "\n"
        }
    }
    close $channel
    return $text
}
set copy [open $out_dir/$top.sdc w]
puts -nonewline $copy [inline_sdc $sdc_file]
close $copy

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# Each constant output gets a tie cell of its own. With one shared tie, the
# layout's port-buffer removal joins every constant output and scan_out port
# into one net, which the scan stitching then has to split again.
set_tie_cells -per_port

synthesize -effort high -stages $out_dir/stages

write_netlist $out_dir/$top.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

report_results                > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_checks -path_count 20  > $out_dir/checks.rpt
report_cell_usage -flat       > $out_dir/cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/electrical.rpt
report_memories               > $out_dir/memories.rpt

# Counts by kind, and the SLVT share of all cells
set count(all)        0
set count(buffer)     0
set count(tie)        0
set count(flop)       0
set count(latch)      0
set count(clock_gate) 0
set count(macro)      0
set count(slvt)       0
set area              0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    incr count(all)
    set area [expr {$area + [get_property $cell area]}]
    if {[string match *_SL $master]} { incr count(slvt) }
    if {[get_property $cell is_macro]} {
        incr count(macro)
    } elseif {[get_property $cell is_buffer] || [regexp {^(BUF|HB)} $master]} {
        incr count(buffer)
    } elseif {[string match TIE* $master]} {
        incr count(tie)
    } elseif {[string match DFF* $master]} {
        incr count(flop)
    } elseif {[string match DHL* $master] || [string match DLL* $master]} {
        incr count(latch)
    } elseif {[string match ICG* $master]} {
        incr count(clock_gate)
    }
}
set logic [expr {$count(all) - $count(buffer) - $count(tie)}]

set summary [open $out_dir/summary.rpt w]
puts $summary [format "%-28s %s" "lanes"                         $lanes]
puts $summary [format "%-28s %s" "threshold voltages"            $vts]
puts $summary [format "%-28s %d" "cells"                         $count(all)]
puts $summary [format "%-28s %d" "logic cells (no buffer, tie)"  $logic]
puts $summary [format "%-28s %d" "buffers"                       $count(buffer)]
puts $summary [format "%-28s %d" "ties"                          $count(tie)]
puts $summary [format "%-28s %d" "flops"                         $count(flop)]
puts $summary [format "%-28s %d" "latches"                       $count(latch)]
puts $summary [format "%-28s %d" "clock gates"                   $count(clock_gate)]
puts $summary [format "%-28s %d" "macros"                        $count(macro)]
puts $summary [format "%-28s %.1f" "area (um2)"                  $area]
puts $summary [format "%-28s %d" "SLVT cells"                    $count(slvt)]
puts $summary [format "%-28s %.1f" "SLVT share of cells (%)"     [expr {100.0 * $count(slvt) / $count(all)}]]
puts $summary [format "%-28s %.1f" "setup slack, no repair (ps)" [worst_slack -max]]
close $summary
