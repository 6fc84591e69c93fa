# ------------------------------------------------------------------------------
# views_check.tcl
# Ports and corner delays of the written views
# ------------------------------------------------------------------------------

set top   $::env(DESIGN_NAME)
set out   $::env(VIEWS_OUT)
set probe $::env(VIEWS_PROBE)

read_db $::env(VIEWS_BASE)/$top.odb

set ports {}
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        lappend supplies [$bterm getName]
    } else {
        lappend ports [$bterm getName]
    }
}

set failures 0
proc fail {message} {
    puts "FAIL  $message"
    incr ::failures
}

proc read_text {path} {
    set file [open $path]
    set text [read $file]
    close $file
    return $text
}

proc missing {names found} {
    set missing {}
    foreach name $names {
        if {![dict exists $found $name]} {
            lappend missing $name
        }
    }
    return $missing
}

# ------------------------------------------------------------------------------
# Abstract
# ------------------------------------------------------------------------------

set found {}
foreach {match name} [regexp -all -inline -line {^\s*PIN\s+(\S+)} [read_text $out/$top.lef]] {
    dict set found $name 1
}
set lost [missing [concat $ports $supplies] $found]
if {[llength $lost]} {
    fail "LEF lacks [llength $lost] of [expr {[llength $ports] + [llength $supplies]}] pins: [lrange $lost 0 9]"
} else {
    puts "ok    LEF has all [dict size $found] pins"
}

# ------------------------------------------------------------------------------
# Timing models
# ------------------------------------------------------------------------------

# Latest clock-to-output of each output pin: the largest first entry of its
# rising-edge delay tables.
proc clock_to_output {text} {
    set delays {}
    set name ""
    foreach line [split $text \n] {
        if {[regexp {^    pin\("([^"]+)"\)} $line -> name]} {
            set output 0
            set edge 0
            set table ""
            continue
        }
        if {$name eq ""} continue
        if {$line eq "    \}"} {
            set name ""
        } elseif {[regexp {direction : output;} $line]} {
            set output 1
        } elseif {[regexp {timing_type : (\S+);} $line -> type]} {
            set edge [expr {$type eq "rising_edge"}]
        } elseif {[regexp {^\s*(\w+)\(\w*\) \{} $line -> table]} {
            continue
        } elseif {$output && $edge && $table eq "cell_rise" && [regexp {^\s*values\("([-0-9.]+)} $line -> first]} {
            if {![dict exists $delays $name] || $first > [dict get $delays $name]} {
                dict set delays $name $first
            }
        }
    }
    return $delays
}

set voltages {SS 0.63 FF 0.77}
foreach corner {SS FF} {
    set text [read_text $out/${top}_$corner.lib]
    set found {}
    foreach {match name} [regexp -all -inline {pin\("([^"]+)"\)} $text] {
        dict set found $name 1
    }
    set lost [missing [concat $ports $supplies] $found]
    if {[llength $lost]} {
        fail "$corner Liberty lacks [llength $lost] pins: [lrange $lost 0 9]"
    } else {
        puts "ok    $corner Liberty has all [llength $ports] ports and [llength $supplies] supplies"
    }
    if {![regexp {nom_voltage : ([0-9.]+);} $text -> voltage] || $voltage != [dict get $voltages $corner]} {
        fail "$corner Liberty is not at [dict get $voltages $corner] V"
    }
    set delay($corner) [clock_to_output $text]
}

# The fast model must be faster at every output. A session that had both
# corners loaded would give the fast model the slow delays.
set slower {}
dict for {name slow} $delay(SS) {
    if {![dict exists $delay(FF) $name] || [dict get $delay(FF) $name] >= $slow} {
        lappend slower $name
    }
}
if {![dict size $delay(SS)]} {
    fail "SS Liberty has no clock-to-output arc"
} elseif {[llength $slower]} {
    fail "FF clock-to-output is not below SS at [llength $slower] outputs: [lrange $slower 0 9]"
} else {
    puts "ok    FF clock-to-output below SS at all [dict size $delay(SS)] registered outputs"
}

if {[dict exists $delay(SS) $probe] && [dict exists $delay(FF) $probe]} {
    puts [format "      %s clock to output: SS %.1f ps, FF %.1f ps" $probe \
        [dict get $delay(SS) $probe] [dict get $delay(FF) $probe]]
} else {
    fail "no clock-to-output arc at $probe"
}

# ------------------------------------------------------------------------------
# Netlist and constraints
# ------------------------------------------------------------------------------

if {![regexp "\\mmodule\\s+$top\\M" [read_text $out/$top.v]]} {
    fail "netlist has no module $top"
}
foreach mode {func shift} {
    if {![regexp {\mcreate_clock\M} [read_text $out/${top}_$mode.sdc]]} {
        fail "$mode SDC has no clock"
    }
}

if {$failures} {
    puts "views: $failures checks failed"
    exit 1
}
puts "views: checks passed"
