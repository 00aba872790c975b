# Port timing of the routed block or of its hand-off model at one corner
set corner $::env(MODEL_CORNER)
set session $::env(MODEL_SESSION)
set figures_file $::env(FIGURES_FILE)

proc fail {message} {
    puts "FAIL models ($::corner, $::session): $message"
    exit 1
}

# inputs
if {$session eq "block"} {
    set inputs [list $::env(INPUT_DB) $::env(SPEF_FILE) $::env(SDC_FILE)]
} elseif {$session eq "model"} {
    set inputs [list $::env(MODEL_LIB) $::env(BLOCK_FIGURES) $::env(SDC_FILE)]
} else {
    fail "unknown session $session"
}
set lib_variable [string toupper $corner]_LIB_FILES
if {![info exists ::env($lib_variable)] || $::env($lib_variable) eq ""} {
    fail "no libraries in $lib_variable"
}
foreach input [concat $inputs $::env($lib_variable)] {
    if {![file exists $input]} {
        fail "no $input"
    }
}
puts "input: [join $inputs]"

set_thread_count $::env(NUM_CORES)
foreach lib $::env($lib_variable) {
    read_liberty $lib
}

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

proc figure {value} {
    if {[finite $value]} {
        return [format %.2f $value]
    }
    return none
}

# worst slack at a port
proc slack_words {port} {
    list setup [figure [get_property $port slack_max]] hold [figure [get_property $port slack_min]]
}

# late and early arrival at an output from the clock edge at the clock port
proc arrival_words {port} {
    set words {}
    foreach {side word} {max late min early} {
        set arrival none
        set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths]} {
            set arrival [figure [get_property [lindex $paths 0] arrival]]
        }
        lappend words $word $arrival
    }
    return $words
}

proc clock_ports {} {
    set ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            lappend ports [get_full_name $source]
        }
    }
    return $ports
}

if {$session eq "block"} {
    # routed block with its tree and the corner's parasitics
    read_db $::env(INPUT_DB)
    read_spef $::env(SPEF_FILE)
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    set lines {}

    # clock slew at the port and arrival at the registers
    foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
        set port [get_ports $clock]
        lappend lines [list CLOCK $clock slew [figure [get_property $port slew_max]]]
        set earliest ""
        set latest ""
        foreach pin [all_registers -clock $clock -rise_clock $clock -clock_pins] {
            set early [get_property $pin arrival_min_rise]
            set late [get_property $pin arrival_max_rise]
            if {[finite $early] && ($earliest eq "" || $early < $earliest)} {
                set earliest $early
            }
            if {[finite $late] && ($latest eq "" || $late > $latest)} {
                set latest $late
            }
        }
        if {$earliest eq "" || $latest eq ""} {
            fail "no register of $clock has a clock arrival"
        }
        lappend lines [list LATENCY $clock min [figure $earliest] max [figure $latest]]
    }
} else {
    # the model in a wrapper with the same ports, and the block's clock slews
    read_liberty $::env(MODEL_LIB)
    set model_cells [get_lib_cells */$::env(DESIGN_NAME)]
    if {[llength $model_cells] != 1} {
        fail "$::env(MODEL_LIB) holds no single cell $::env(DESIGN_NAME)"
    }
    set widths {}
    set directions {}
    foreach pin [get_lib_pins -of_objects $model_cells] {
        set name [get_name $pin]
        if {[regexp {^(.*)\[(\d+)\]$} $name -> name index]} {
            dict lappend widths $name $index
        } else {
            dict set widths $name {}
        }
        dict set directions $name [get_property $pin direction]
    }
    set wrapper [file rootname $figures_file].v
    set out [open $wrapper w]
    puts $out "module $::env(DESIGN_NAME)_model ([join [dict keys $widths] {, }]);"
    set connections {}
    dict for {name indices} $widths {
        set range ""
        if {$indices ne ""} {
            set range "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] "
        }
        puts $out "  [dict get $directions $name] $range$name;"
        lappend connections "    .$name\($name\)"
    }
    puts $out "  $::env(DESIGN_NAME) block (\n[join $connections ",\n"]\n  );"
    puts $out endmodule
    close $out
    read_verilog $wrapper
    link_design $::env(DESIGN_NAME)_model

    # The clocks stay ideal for the slacks. The timer then puts the model's clock pin ahead
    # of the edge by the clock tree paths that the model carries, so that the port budgets
    # count from the registers' edge as on the block. The pin takes the block's clock slew.
    read_sdc $::env(SDC_FILE)
    set lines {}
    set in [open $::env(BLOCK_FIGURES)]
    set block_lines [split [read -nonewline $in] \n]
    close $in
    foreach line $block_lines {
        if {[lindex $line 0] eq "CLOCK"} {
            lassign $line - clock - slew
            if {![finite $slew]} {
                fail "the block gives no slew for $clock"
            }
            set_clock_transition $slew [get_clocks $clock]
            lappend lines $line
        }
    }

    # The integration notes ask the top to keep the model out of its derate, and so do we
    # unless MODEL_DERATE is "block", which leaves the block's derate on the model's arcs.
    if {![info exists ::env(MODEL_DERATE)] || $::env(MODEL_DERATE) ne "block"} {
        set_timing_derate -early -cell_delay 1.0 $model_cells
        set_timing_derate -late -cell_delay 1.0 $model_cells
    }
}

# port figures
set clocks [clock_ports]
set ports {}
foreach port [lsort -dictionary [lmap port [get_ports *] { get_full_name $port }]] {
    set direction [get_property [get_ports $port] direction]
    if {$port ni $clocks && $direction in {input output}} {
        dict set ports $port [list PORT $port $direction {*}[slack_words [get_ports $port]]]
    }
}

# The arrivals at the outputs are taken with the clocks propagated, so that both sessions
# count them from the edge at the clock port.
if {$session eq "model"} {
    set_propagated_clock [all_clocks]
}
dict for {port line} $ports {
    if {[lindex $line 2] eq "output"} {
        lappend line {*}[arrival_words [get_ports $port]]
    }
    lappend lines $line
}

set out [open $figures_file w]
puts $out [join $lines \n]
close $out
puts "figures: [llength $lines] lines in $figures_file"
