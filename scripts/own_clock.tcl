# Clock skew and insertion delay at one corner, over the register and SRAM clock pins
set corner $::env(CLOCK_CORNER)

# inputs
set spef ""
if {[info exists ::env(SPEF_FILE)]} {
    set spef $::env(SPEF_FILE)
}
foreach input [list $::env(INPUT_DB) $spef] {
    if {$input ne "" && ![file exists $input]} {
        puts "FAIL clock ($corner): no $input"
        exit 1
    }
}
puts [string trim "input: $::env(INPUT_DB) $spef"]

# design at this corner only
# One session per corner, because with several corners loaded some latencies mix them.
set_thread_count $::env(NUM_CORES)
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)

# port budgets from the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
if {$spef ne ""} {
    read_spef $spef
    set parasitics "extracted"
} else {
    set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
puts "parasitics: $parasitics"

proc object_names {objects} {
    set names {}
    foreach object $objects {
        lappend names [get_name $object]
    }
    return $names
}

# SRAM clock pins
set macro_pins {}
set macro_names {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
            if {[get_property $pin is_register_clock] || [get_property $pin is_clock]} {
                lappend macro_pins $pin
                dict set macro_names [get_full_name $pin] 1
            }
        }
    }
}

# arrival at every sink
# Arrivals are the late rising ones, so every sink carries the same derate.
set failed 0
set covered {}
foreach clock [lsort [object_names [all_clocks]]] {
    set sinks {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        dict set sinks [get_full_name $pin] $pin
    }
    set macros 0
    foreach pin $macro_pins {
        if {$clock in [object_names [get_property $pin clocks]]} {
            dict set sinks [get_full_name $pin] $pin
            incr macros
        }
    }
    foreach name [dict keys $sinks] {
        dict set covered $name 1
    }
    if {[dict size $sinks] == 0} {
        puts "FAIL clock ($corner): $clock reaches no register"
        set failed 1
        continue
    }

    set earliest ""
    set latest ""
    set register_arrivals {}
    set unclocked 0
    set macro_lines {}
    dict for {name pin} $sinks {
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
            incr unclocked
            continue
        }
        if {![dict exists $macro_names $name]} {
            lappend register_arrivals $arrival
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival $name]
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival $name]
        }
        if {[dict exists $macro_names $name]} {
            lappend macro_lines [format "SRAM %-60s %7.1f ps" $name $arrival]
        }
    }
    if {$earliest eq ""} {
        puts "FAIL clock ($corner): no sink of $clock has a clock arrival"
        set failed 1
        continue
    }
    set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]

    # bars, a tenth of the period for the spread and a third for the latency, unless given
    set period [get_property [get_clocks $clock] period]
    set max_skew_ps [expr {0.10 * $period}]
    if {[info exists ::env(CLOCK_MAX_SKEW_PS)] && $::env(CLOCK_MAX_SKEW_PS) ne ""} {
        set max_skew_ps $::env(CLOCK_MAX_SKEW_PS)
    }
    set max_latency_ps [expr {$period / 3.0}]
    if {[info exists ::env(CLOCK_MAX_LATENCY_PS)] && $::env(CLOCK_MAX_LATENCY_PS) ne ""} {
        set max_latency_ps $::env(CLOCK_MAX_LATENCY_PS)
    }
    set tag "${clock}_$corner"
    puts "FIGURE clock_${tag}_sinks [dict size $sinks] ($macros SRAM)"
    puts [format "FIGURE clock_%s_arrival_min_ps %.1f (%s)" $tag {*}$earliest]
    puts [format "FIGURE clock_%s_arrival_max_ps %.1f (%s)" $tag {*}$latest]
    puts [format "FIGURE clock_%s_spread_ps %.1f" $tag $spread]
    if {$register_arrivals ne ""} {
        puts [format "FIGURE clock_%s_register_arrival_ps %.1f to %.1f" $tag \
            [tcl::mathfunc::min {*}$register_arrivals] [tcl::mathfunc::max {*}$register_arrivals]]
    }
    foreach line $macro_lines {
        puts $line
    }

    # worst skew on the most critical register-to-register paths
    # Skew is launch less capture arrival for setup and the reverse for hold, so a positive
    # figure is lost slack. Clock gates are left out, as the tree puts them early on purpose.
    report_clock_skew -clock $clock -digits 1
    set sink_of {}
    dict for {name pin} $sinks {
        dict set sink_of [string range $name 0 [string last / $name]-1] $pin
    }
    set path_count 2000
    foreach {check side} {setup max hold min} {
        set worst ""
        foreach path [find_timing_paths -path_delay $side -group_path_count $path_count -sort_by_slack] {
            set start [get_full_name [get_property $path startpoint]]
            set launch [string range $start 0 [string last / $start]-1]
            set capture_pin [get_property $path endpoint_clock_pin]
            if {$capture_pin eq "" || ![dict exists $sink_of $launch]} {
                continue
            }
            set capture [get_full_name $capture_pin]
            if {![dict exists $sinks $capture]} {
                continue
            }
            set launch [get_full_name [dict get $sink_of $launch]]
            set skew [expr {[get_property [dict get $sinks $launch] arrival_max_rise] \
                          - [get_property [dict get $sinks $capture] arrival_max_rise]}]
            if {$check eq "hold"} {
                set skew [expr {-$skew}]
            }
            if {$worst eq "" || $skew > [lindex $worst 0]} {
                set worst [list $skew $launch $capture]
            }
        }
        if {$worst ne ""} {
            puts [format "FIGURE clock_%s_path_skew_%s_ps %.1f (%s to %s, worst %d paths)" $tag $check {*}$worst $path_count]
        }
    }

    # judgement
    set misses {}
    if {$unclocked} {
        lappend misses "$unclocked sinks of $clock have no clock arrival"
    }
    if {$spread > $max_skew_ps} {
        lappend misses [format "%s spreads %.1f ps over its sinks, bar %.1f ps" $clock $spread $max_skew_ps]
    }
    if {[lindex $latest 0] > $max_latency_ps} {
        lappend misses [format "%s reaches its last sink after %.1f ps, bar %.1f ps" $clock [lindex $latest 0] $max_latency_ps]
    }
    foreach miss $misses {
        puts "FAIL clock ($corner): $miss"
        set failed 1
    }
    if {$misses eq ""} {
        puts [format "PASS clock (%s): %s spreads %.1f ps (bar %.1f) and reaches its last sink after %.1f ps (bar %.1f)" \
            $corner $clock $spread $max_skew_ps [lindex $latest 0] $max_latency_ps]
    }
}

# sinks that no clock reaches
set lost {}
foreach pin [concat [all_registers -edge_triggered -clock_pins] $macro_pins] {
    if {![dict exists $covered [get_full_name $pin]]} {
        dict set lost [get_full_name $pin] 1
    }
}
if {[dict size $lost]} {
    puts "FAIL clock ($corner): [dict size $lost] register or SRAM clock pins are reached by no clock,\
        first [lindex [dict keys $lost] 0]"
    set failed 1
}

if {$failed} {
    puts "FAIL clock ($corner, parasitics $parasitics)"
    exit 1
}
puts "PASS clock ($corner, parasitics $parasitics)"
