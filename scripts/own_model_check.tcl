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

    # The top gives its port delays against the edge at the block's clock pins, so the tree is
    # not counted as built here, and the constraints' budgets take a plain -clock with no
    # reference register.
    set ::clock_tree_built 0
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
    # the model in a wrapper with the same ports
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

    # constraints as on the block, clocks propagated as at the top
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]

    # The model's arcs are nominal, and the top applies its own OCV derate to every cell, the
    # model cell included, so the model is timed under that derate (MODEL_DERATE, 0 for none).
    set derate 0.05
    if {[info exists ::env(MODEL_DERATE)] && $::env(MODEL_DERATE) ne ""} {
        set derate $::env(MODEL_DERATE)
    }
    if {![string is double -strict $derate] || $derate < 0 || $derate >= 1} {
        fail "MODEL_DERATE $derate is no fraction"
    }
    set_timing_derate -early -cell_delay [expr {1.0 - $derate}] $model_cells
    set_timing_derate -late -cell_delay [expr {1.0 + $derate}] $model_cells
    puts "model derate: early [expr {1.0 - $derate}], late [expr {1.0 + $derate}]"
    set lines {}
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

# output arrivals from the edge at the clock port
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
