# ------------------------------------------------------------------------------
# spare_reach.tcl
# Detour delay and register slack at SS
# ------------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/asap7
set role     $::env(REACH_ROLE)
set out_dir  $::env(REACH_DIR)

proc setting {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}

proc require {path} {
    if {![file exists $path]} {
        puts "FAIL  spare reach ($::role): no file $path"
        exit 1
    }
    return $path
}

proc read_ss_libraries {} {
    global platform
    foreach vt {RVT LVT SLVT} {
        foreach file [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                          OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz \
                          SEQ_${vt}_SS_nldm_220123.lib] {
            read_liberty [require $platform/lib/NLDM/asap7sc7p5t_$file]
        }
    }
    foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46} {
        read_liberty [require $platform/lib/NLDM/$macro.lib]
    }
}

# ------------------------------------------------------------------------------
# Role: detour (a spare buffer reached over M4 and M5 and back)
# ------------------------------------------------------------------------------

if {$role eq "detour"} {
    set distances [setting REACH_DISTANCES {0 5 10 25 50 75 100 150 200 250 300 400}]
    if {[lindex $distances 0] != 0} {
        puts "FAIL  spare reach (detour): the distances must start at 0"
        exit 1
    }

    # Layer RC of the platform
    set rc_file [require [setting REACH_RC $platform/setRC.tcl]]
    set channel [open $rc_file]
    set rc_text [read $channel]
    close $channel
    foreach layer {M4 M5} {
        if {![regexp -line "^set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)\\s*$" \
                  $rc_text -> resistance capacitance]} {
            puts "FAIL  spare reach (detour): no RC for $layer in $rc_file"
            exit 1
        }
        # The file is in the Liberty units, kOhm and fF a micron.
        set ohm_um($layer) [expr {$resistance * 1e3}]
        set ff_um($layer)  $capacitance
    }
    foreach via {V1 V2 V3 V4} {
        if {![regexp -line "^set_layer_rc -via $via -resistance (\\S+)\\s*$" $rc_text -> resistance]} {
            puts "FAIL  spare reach (detour): no resistance for $via in $rc_file"
            exit 1
        }
        set via_ohm($via) [expr {$resistance * 1e3}]
    }

    # Test netlist
    set direct_ports {in_direct out_direct}
    set body {}
    lappend body "  BUFx2_ASAP7_75t_R drive_direct (.A(in_direct), .Y(direct));"
    lappend body "  INVx1_ASAP7_75t_R load_direct (.A(direct), .Y(out_direct));"
    set ports $direct_ports
    lappend ports tie_high
    foreach distance $distances {
        set d [string map {. p} $distance]
        lappend ports in_buf_$d out_buf_$d in_nand_$d out_nand_$d
        lappend body "  BUFx2_ASAP7_75t_R drive_buf_$d (.A(in_buf_$d), .Y(go_buf_$d));"
        lappend body "  BUFx2_ASAP7_75t_R spare_buf_$d (.A(go_buf_$d), .Y(back_buf_$d));"
        lappend body "  INVx1_ASAP7_75t_R load_buf_$d (.A(back_buf_$d), .Y(out_buf_$d));"
        lappend body "  BUFx2_ASAP7_75t_R drive_nand_$d (.A(in_nand_$d), .Y(go_nand_$d));"
        lappend body "  NAND2xp33_ASAP7_75t_R spare_nand_$d (.A(go_nand_$d), .B(tie_high), .Y(back_nand_$d));"
        lappend body "  INVx1_ASAP7_75t_R load_nand_$d (.A(back_nand_$d), .Y(out_nand_$d));"
    }
    set inputs  [lsearch -all -inline -regexp $ports {^(in_|tie_)}]
    set outputs [lsearch -all -inline -regexp $ports {^out_}]
    file mkdir $out_dir
    set netlist $out_dir/detour.v
    set channel [open $netlist w]
    puts $channel "module spare_detour ([join $ports {, }]);"
    puts $channel "  input [join $inputs {, }];"
    puts $channel "  output [join $outputs {, }];"
    puts $channel [join $body "\n"]
    puts $channel "endmodule"
    close $channel

    # Each leg leaves its driver up V1 to V3, runs half its length on M4 and
    # half on M5, and comes down V4 to V1 at its load, in one-micron pieces.
    proc leg {channel net from to length} {
        global ohm_um ff_um via_ohm
        set resistors {}
        set capacitors {}
        set node 0
        set previous $from
        set stack [expr {$via_ohm(V1) + $via_ohm(V2) + $via_ohm(V3)}]
        set pending $stack
        foreach layer {M4 M5} {
            set run [expr {$length / 2.0}]
            set pieces [expr {max(1, int(ceil($run)))}]
            set piece [expr {$run / $pieces}]
            for {set i 0} {$i < $pieces} {incr i} {
                incr node
                lappend resistors [list $previous $net:$node [expr {$pending + $piece * $ohm_um($layer)}]]
                lappend capacitors [list $net:$node [expr {$piece * $ff_um($layer)}]]
                set previous $net:$node
                set pending 0.0
            }
            if {$layer eq "M4"} {
                set pending $via_ohm(V4)
            }
        }
        lappend resistors [list $previous $to [expr {$pending + $via_ohm(V3) + $via_ohm(V2) + $via_ohm(V1)}]]
        set total 0.0
        foreach capacitor $capacitors {
            set total [expr {$total + [lindex $capacitor 1]}]
        }
        puts $channel "*D_NET $net [format %.6f $total]"
        puts $channel "*CONN"
        puts $channel "*I $from O"
        puts $channel "*I $to I"
        puts $channel "*CAP"
        set index 0
        foreach capacitor $capacitors {
            puts $channel "[incr index] [lindex $capacitor 0] [format %.6f [lindex $capacitor 1]]"
        }
        puts $channel "*RES"
        set index 0
        foreach resistor $resistors {
            puts $channel "[incr index] [lindex $resistor 0] [lindex $resistor 1] [format %.4f [lindex $resistor 2]]"
        }
        puts $channel "*END\n"
    }

    set spef $out_dir/detour.spef
    set channel [open $spef w]
    foreach line {
        {*SPEF "IEEE 1481-1998"} {*DESIGN "spare_detour"} {*DATE "-"} {*VENDOR "-"} {*PROGRAM "spare_reach.tcl"}
        {*VERSION "1"} {*DESIGN_FLOW "PIN_CAP NONE"} {*DIVIDER /} {*DELIMITER :} {*BUS_DELIMITER []}
        {*T_UNIT 1 PS} {*C_UNIT 1 FF} {*R_UNIT 1 OHM} {*L_UNIT 1 HENRY}
    } {
        puts $channel $line
    }
    puts $channel ""
    foreach distance $distances {
        set d [string map {. p} $distance]
        foreach kind {buf nand} {
            leg $channel go_${kind}_$d drive_${kind}_$d:Y spare_${kind}_$d:A $distance
            leg $channel back_${kind}_$d spare_${kind}_$d:Y load_${kind}_$d:A $distance
        }
    }
    close $channel

    # Timing at SS
    read_lef [require $platform/lef/asap7_tech_1x_201209.lef]
    read_lef [require $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef]
    read_ss_libraries
    read_verilog $netlist
    link_design spare_detour
    read_spef $spef

    # The functional mode's late derate applies to the detour as to the slack
    # that it is held against.
    create_clock -name detour -period 1000
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
    set_input_delay 0 -clock detour [all_inputs]
    set_case_analysis 1 [get_ports tie_high]
    set_timing_derate -late 1.05 -cell_delay
    set_timing_derate -late 1.05 -net_delay
    set_output_delay 0 -clock detour [all_outputs]
    report_worst_slack -max

    proc worst {pin what} {
        set pin [get_pins $pin]
        expr {max([get_property $pin ${what}_max_rise], [get_property $pin ${what}_max_fall])}
    }
    set direct [worst load_direct/A arrival]

    set channel [open $out_dir/detour.rpt w]
    puts $channel "# detour: BUFx2_ASAP7_75t_R drives each leg, INVx1_ASAP7_75t_R A is the load, SS, late derate 1.05"
    foreach layer {M4 M5} {
        puts $channel [format "# rc %s %.3f ohm/um %.4f fF/um" $layer $ohm_um($layer) $ff_um($layer)]
    }
    foreach via {V1 V2 V3 V4} {
        puts $channel [format "# via %s %.1f ohm" $via $via_ohm($via)]
    }
    puts $channel "# distance_um detour_ps wire_ps spare_in_slew_ps load_slew_ps nand_detour_ps nand_load_slew_ps"
    set gate [expr {[worst load_buf_0/A arrival] - $direct}]
    foreach distance $distances {
        set d [string map {. p} $distance]
        set detour [expr {[worst load_buf_$d/A arrival] - $direct}]
        puts $channel [format "%g %.1f %.1f %.1f %.1f %.1f %.1f" $distance $detour [expr {$detour - $gate}] \
                           [worst spare_buf_$d/A slew] [worst load_buf_$d/A slew] \
                           [expr {[worst load_nand_$d/A arrival] - $direct}] [worst load_nand_$d/A slew]]
    }
    close $channel
    puts "detour: [llength $distances] distances in $out_dir/detour.rpt"
    exit 0
}

# ------------------------------------------------------------------------------
# Role: slack (setup slack of every flip-flop at SS, functional mode)
# ------------------------------------------------------------------------------

if {$role eq "slack"} {
    set def_file [require $::env(REACH_DEF)]
    set spef     [require $::env(REACH_SPEF)]
    set sdc      [require [setting REACH_SDC constraints/func.sdc]]
    set late_sdc [require [setting REACH_LATE_SDC constraints/late_change.sdc]]

    read_lef [require $platform/lef/asap7_tech_1x_201209.lef]
    foreach vt {R L SL} {
        read_lef [require $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
    }
    foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46} {
        read_lef [require $platform/lef/$macro.lef]
    }
    read_def $def_file
    read_ss_libraries
    read_spef $spef

    # The port budgets count from the mean arrival once the tree is built.
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_sdc $late_sdc

    # One line a flip-flop: its name and the setup slack at its D pin. A pin
    # that no path reaches is written as INF.
    file mkdir $out_dir
    set channel [open $out_dir/slack.rpt w]
    puts $channel "# slack: setup at D, SS, [file tail $sdc] and [file tail $late_sdc], parasitics $spef"
    with_output_to_variable worst { report_worst_slack -max -digits 2 }
    puts $channel "# [string trim $worst] ps"
    set count 0
    foreach cell [all_registers -edge_triggered -cells] {
        foreach pin [get_pins -of_objects $cell] {
            if {[get_property $pin lib_pin_name] ne "D"} continue
            set slack [get_property $pin slack_max]
            if {[string is double -strict $slack] && abs($slack) < 1e20} {
                set slack [format %.2f $slack]
            } else {
                set slack INF
            }
            puts $channel "[get_full_name $cell]\t$slack"
            incr count
        }
    }
    close $channel
    puts "slack: $count flip-flops in $out_dir/slack.rpt"
    exit 0
}

puts "FAIL  spare reach: unknown role $role"
exit 1
