# ------------------------------------------------------------------------------
# flowcheck.tcl
# Routed design held to the landing rules
# ------------------------------------------------------------------------------

set platform  $::env(FLOW_HOME)/platforms/asap7
set def_file  $::env(FLOWCHECK_DEF)
set summary   $::env(FLOWCHECK_SUMMARY)
set drc_files $::env(FLOWCHECK_DRC)
set constraints [expr {[info exists ::env(FLOWCHECK_CONSTRAINTS)] ? $::env(FLOWCHECK_CONSTRAINTS) : "constraints"}]
set pending   [expr {[info exists ::env(FLOWCHECK_PENDING)] ? $::env(FLOWCHECK_PENDING) : "signoff/pending"}]

set failures 0
proc fail {message} {
    global failures
    incr failures
    puts "FAIL  $message"
}
proc pass {message} {
    puts "ok    $message"
}

# Rows of the pending list whose key has no colon belong to the project's own
# checks; this script answers to flow_setup, flow_hold, flow_drc and
# flow_port_buffers.
set listed {}
if {[file exists $pending]} {
    set channel [open $pending]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*([A-Za-z0-9_]+)\s+\S} $line -> key]} {
            lappend listed $key
        }
    }
    close $channel
}
proc judge {key condition message} {
    global listed
    if {[uplevel 1 [list expr $condition]]} {
        pass $message
    } elseif {$key in $listed} {
        puts "open  $message (listed as $key)"
    } else {
        fail $message
    }
}

# ------------------------------------------------------------------------------
# Design and constraints
# ------------------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeregfile_128x64 fakeregfile_32x46} {
    read_lef $platform/lef/$macro.lef
    read_liberty $platform/lib/NLDM/$macro.lib
}
foreach library [glob $platform/lib/NLDM/*_SS_*.lib*] {
    if {![string match *SRAM* $library]} {
        read_liberty $library
    }
}
read_def $def_file

# The layout's own constraints are read first, since they time the scan paths
# too, and every endpoint must be constrained under them. The sign-off modes are
# then read on top only for their names: the timer warns of each name that
# matches nothing, and the make target fails on such a warning in this log.
read_sdc $constraints/flow.sdc
set output [with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock
}]
set unconstrained 0
set unclocked 0
foreach line [split $report "\n"] {
    regexp {There (?:are|is) (\d+) unconstrained endpoint} $line -> unconstrained
    regexp {There (?:are|is) (\d+) unclocked register} $line -> unclocked
}
if {$unconstrained == 0} { pass "no unconstrained endpoint" } else { fail "$unconstrained unconstrained endpoints" }
if {$unclocked == 0} { pass "every register has a clock" } else { fail "$unclocked registers without a clock" }
puts "names of the constraints follow"
read_sdc $constraints/func.sdc
read_sdc $constraints/shift.sdc
puts "names of the constraints end"

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every switching port of the routed design, the scan ports included, meets a
# buffer first. The clock ports feed the tree's root buffer.
set block [ord::get_db_block]
set bare {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] in {clk axil_clk} || ![llength [$net getITerms]]} continue
    set buffered 0
    foreach iterm [$net getITerms] {
        if {[regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            set buffered 1
        }
    }
    if {!$buffered} {
        lappend bare [$bterm getName]
    }
}
judge flow_port_buffers {[llength $bare] == 0} \
    "[llength $bare] switching ports without a buffer: [lrange $bare 0 9]"

# ------------------------------------------------------------------------------
# Macros, supplies and wires
# ------------------------------------------------------------------------------

set block [ord::get_db_block]
set core  [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
set illegal 0
foreach inst $macros {
    set box [$inst getBBox]
    if {![$inst isFixed] || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] \
            || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        incr illegal
        puts "      [$inst getName] is not fixed inside the core"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set one [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set two [[lindex $macros $j] getBBox]
        if {[$one xMin] < [$two xMax] && [$two xMin] < [$one xMax] \
                && [$one yMin] < [$two yMax] && [$two yMin] < [$one yMax]} {
            incr illegal
            puts "      [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
if {[llength $macros] != 36} {
    fail "[llength $macros] macros, not 36"
}
if {$illegal == 0} { pass "[llength $macros] macros fixed inside the core, no overlap" } else { fail "$illegal macro faults" }

set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            incr floating
            if {$floating <= 10} {
                puts "      [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }
}
if {$floating == 0} { pass "every supply pin is connected" } else { fail "$floating supply pins unconnected" }

set unrouted 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
        if {$unrouted <= 10} {
            puts "      [$net getName] has no wire"
        }
    }
}
if {$unrouted == 0} { pass "every signal net is routed" } else { fail "$unrouted signal nets without wires" }

# ------------------------------------------------------------------------------
# Router violations and slack of the flow
# ------------------------------------------------------------------------------

# Each router report of the routed design counts: the full route's and the
# closure stage's, which routes the nets of its new cells again.
set violations 0
set missing {}
foreach file $drc_files {
    if {![file exists $file]} {
        lappend missing $file
        continue
    }
    set channel [open $file]
    incr violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
if {![llength $drc_files] || [llength $missing]} {
    fail "router reports missing: [expr {[llength $drc_files] ? $missing : {none named}}]"
} else {
    judge flow_drc {$violations == 0} "$violations router violations in [llength $drc_files] reports"
}

if {![file exists $summary]} {
    fail "stage summary $summary is missing"
} else {
    set channel [open $summary]
    set text [read $channel]
    close $channel
    if {![regexp -line {^setup WNS WC \(ps\)\s+(-?[0-9.]+)} $text -> setup]} {
        fail "no setup figure in $summary"
    } else {
        judge flow_setup {$setup >= 0} "setup WNS at SS is $setup ps"
    }
    if {![regexp -line {^hold WNS BC \(ps\)\s+(-?[0-9.]+)} $text -> hold_fast] \
            || ![regexp -line {^hold WNS WC \(ps\)\s+(-?[0-9.]+)} $text -> hold_slow]} {
        fail "no hold figures in $summary"
    } else {
        judge flow_hold {$hold_fast >= 0 && $hold_slow >= 0} "hold WNS is $hold_fast ps at FF and $hold_slow ps at SS"
    }
}

puts ""
if {$failures} {
    puts "flowcheck: $failures failures"
    exit 1
}
puts "flowcheck: passed"
