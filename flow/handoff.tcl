# Hand-off views of the routed block, one view a session
set view $::env(HANDOFF_VIEW)
set output $::env(OUTPUT_FILE)
set design $::env(DESIGN_NAME)

# The writers put comment lines of their own into the views. We drop every line that is
# only a comment and put our header on top, so the committed views hold no tool version,
# path, date or message.
proc replace_header {file header} {
    set in [open $file]
    set lines [split [read -nonewline $in] \n]
    close $in
    set kept {}
    foreach line $lines {
        if {![regexp {^\s*(#|/\*.*\*/\s*$)} $line]} {
            lappend kept $line
        }
    }
    set out [open $file w]
    puts $out $header
    puts $out [join $kept \n]
    close $out
}

proc microns {dbu units} {
    set text [format %.4f [expr {double($dbu) / $units}]]
    return [string trimright [string trimright $text 0] .]
}

# pins and obstructions of a LEF macro, in LEF units
# The dict holds the units, the size, each pin's use under pins, the pin's shapes as
# {layer rect} under pins_NAME, each layer's obstructions under obs_LAYER and the layers
# of the obstructions in their order under obs_layers.
proc read_abstract {file} {
    set in [open $file]
    set text [read $in]
    close $in
    set abstract [dict create units 1000 pins {} obs_layers {}]
    set section none
    foreach line [split $text \n] {
        set words [regexp -all -inline {\S+} $line]
        switch -- [lindex $words 0] {
            DATABASE {
                dict set abstract units [lindex $words 2]
            }
            SIZE {
                set units [dict get $abstract units]
                dict set abstract size [list [expr {round([lindex $words 1] * $units)}] \
                    [expr {round([lindex $words 3] * $units)}]]
            }
            PIN {
                set section pin
                set pin [lindex $words 1]
                set use SIGNAL
            }
            USE {
                set use [lindex $words 1]
            }
            OBS {
                set section obs
            }
            LAYER {
                set layer [lindex $words 1]
                if {$section eq "obs" && $layer ni [dict get $abstract obs_layers]} {
                    dict lappend abstract obs_layers $layer
                }
            }
            RECT {
                set units [dict get $abstract units]
                set rect [lmap value [lrange $words 1 4] { expr {round($value * $units)} }]
                if {$section eq "pin"} {
                    dict set abstract pins $pin use $use
                    dict lappend abstract pins_$pin [list $layer $rect]
                } elseif {$section eq "obs"} {
                    dict lappend abstract obs_$layer $rect
                }
            }
            END {
                if {$section eq "pin" && [lindex $words 1] eq $pin} {
                    set section none
                }
            }
        }
    }
    return $abstract
}

proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

# a rectangle less a box, as up to four rectangles
proc cut {rect box} {
    lassign $rect x0 y0 x1 y1
    lassign $box bx0 by0 bx1 by1
    set pieces {}
    if {$x0 < $bx0} { lappend pieces [list $x0 $y0 $bx0 $y1] }
    if {$x1 > $bx1} { lappend pieces [list $bx1 $y0 $x1 $y1] }
    set left [expr {max($x0, $bx0)}]
    set right [expr {min($x1, $bx1)}]
    if {$y0 < $by0} { lappend pieces [list $left $y0 $right $by0] }
    if {$y1 > $by1} { lappend pieces [list $left $by1 $right $y1] }
    return $pieces
}

# a pin shape grown by the layer's spacing, inside the outline
proc keepout {rect spacing size} {
    lassign $rect x0 y0 x1 y1
    lassign $size width height
    list [expr {max(0, $x0 - $spacing)}] [expr {max(0, $y0 - $spacing)}] \
        [expr {min($width, $x1 + $spacing)}] [expr {min($height, $y1 + $spacing)}]
}

# covered length of the span low..high by intervals
proc covered {intervals low high} {
    set total 0
    set reach $low
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval start end
        set start [expr {max($start, $reach)}]
        set end [expr {min($end, $high)}]
        if {$end > $start} {
            incr total [expr {$end - $start}]
            set reach $end
        }
    }
    return $total
}

# area of the union of rectangles inside a box, and the first spot left open
proc union_area {rects box} {
    lassign $box bx0 by0 bx1 by1
    set inside {}
    set edges [list $bx0 $bx1]
    foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        set x0 [expr {max($x0, $bx0)}]
        set y0 [expr {max($y0, $by0)}]
        set x1 [expr {min($x1, $bx1)}]
        set y1 [expr {min($y1, $by1)}]
        if {$x1 > $x0 && $y1 > $y0} {
            lappend inside [list $x0 $y0 $x1 $y1]
            lappend edges $x0 $x1
        }
    }
    set edges [lsort -integer -unique $edges]
    set area 0
    set open {}
    foreach left [lrange $edges 0 end-1] right [lrange $edges 1 end] {
        set spans {}
        foreach rect $inside {
            lassign $rect x0 y0 x1 y1
            if {$x0 <= $left && $x1 >= $right} {
                lappend spans [list $y0 $y1]
            }
        }
        set length [covered $spans $by0 $by1]
        set area [expr {$area + wide($length) * ($right - $left)}]
        if {$open eq "" && $length < $by1 - $by0} {
            set open [list $left $right]
        }
    }
    return [list $area $open]
}

# core of the block in LEF units
proc core_box {scale} {
    set core [[ord::get_db_block] getCoreArea]
    lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] { expr {round($value * $scale)} }
}

# abstract
proc write_abstract {file design} {
    set tech [[ord::get_db] getTech]
    write_abstract_lef $file
    set abstract [read_abstract $file]
    set units [dict get $abstract units]
    set size [dict get $abstract size]
    set scale [expr {double($units) / [$tech getDbUnitsPerMicron]}]

    # The writer grows and merges the shapes of each layer, which leaves gaps over the core
    # that a router at the top would use. The signal layers and every layer under them are
    # closed over the core. The band between the die and the core holds only the pins and
    # their first wires, so it keeps the writer's shapes.
    set core_box [core_box $scale]
    set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    foreach layer [dict get $abstract obs_layers] {
        if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
            continue
        }
        set kept {}
        foreach obstruction [dict get $abstract obs_$layer] {
            if {[overlap $obstruction $core_box]} {
                lappend kept {*}[cut $obstruction $core_box]
            } else {
                lappend kept $obstruction
            }
        }
        dict set abstract obs_$layer [linsert $kept 0 $core_box]
    }

    # The writer also merges a pin's own wire and its neighbours into obstructions over the
    # pin, which a router at the top takes for a short. Each signal pin gets a clear box of
    # the layer's spacing around it, and the metal left under the box is the pin's own net.
    foreach pin [dict keys [dict get $abstract pins]] {
        if {[dict get $abstract pins $pin use] ne "SIGNAL"} {
            continue
        }
        foreach shape [dict get $abstract pins_$pin] {
            lassign $shape layer rect
            set spacing [expr {round([[$tech findLayer $layer] getSpacing] * $scale)}]
            set box [keepout $rect $spacing $size]
            if {![dict exists $abstract obs_$layer]} {
                continue
            }
            set kept {}
            foreach obstruction [dict get $abstract obs_$layer] {
                if {[overlap $obstruction $box]} {
                    lappend kept {*}[cut $obstruction $box]
                } else {
                    lappend kept $obstruction
                }
            }
            dict set abstract obs_$layer $kept
        }
    }

    # obstructions written again
    set in [open $file]
    set text [read $in]
    close $in
    set start [string first "\n  OBS\n" $text]
    set end [string first "\n  END\nEND $design" $text]
    if {$start < 0 || $end < 0} {
        error "no obstructions found in $file"
    }
    set lines [list "  OBS"]
    foreach layer [dict get $abstract obs_layers] {
        lappend lines "    LAYER $layer ;"
        foreach rect [dict get $abstract obs_$layer] {
            lappend lines "     RECT  [join [lmap value $rect { microns $value $units }]] ;"
        }
    }
    set out [open $file w]
    puts -nonewline $out "[string range $text 0 $start][join $lines \n][string range $text $end end]"
    close $out
}

# The top routes over the block on the layers above the signal layers only, and reaches
# the pins from outside on their own layers.
proc check_abstract {file} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set abstract [read_abstract $file]
    set units [dict get $abstract units]
    set scale [expr {double($units) / [$tech getDbUnitsPerMicron]}]
    set failures {}

    # outline
    set die [$block getDieArea]
    set width [expr {round(([$die xMax] - [$die xMin]) * $scale)}]
    set height [expr {round(([$die yMax] - [$die yMin]) * $scale)}]
    set size [dict get $abstract size]
    if {$size ne [list $width $height]} {
        lappend failures "size [join [lmap value $size { microns $value $units }] { by }], die [microns $width $units] by [microns $height $units]"
    }

    # every port a pin, signals at the edge on its layer, supplies on the grid's pin layer
    set ports {}
    foreach bterm [$block getBTerms] {
        dict set ports [$bterm getName] [$bterm getSigType]
    }
    set pins [dict get $abstract pins]
    if {[lsort [dict keys $pins]] ne [lsort [dict keys $ports]]} {
        lappend failures "pins differ from the ports: [llength [dict keys $pins]] pins, [llength [dict keys $ports]] ports"
    }
    set edge_layers [dict create west $::env(IO_PLACER_H) east $::env(IO_PLACER_H) \
        south $::env(IO_PLACER_V) north $::env(IO_PLACER_V)]
    set counts {}
    set pin_shapes {}
    foreach pin [dict keys $pins] {
        set use [dict get $pins $pin use]
        set shapes [dict get $abstract pins_$pin]
        if {$use in {POWER GROUND}} {
            foreach shape $shapes {
                if {[lindex $shape 0] ni $::env(PDN_PIN_LAYERS)} {
                    lappend failures "$pin has a shape on [lindex $shape 0]"
                }
            }
            dict incr counts "$pin on $::env(PDN_PIN_LAYERS)" [llength $shapes]
            continue
        }
        set edges {}
        foreach shape $shapes {
            lassign $shape layer rect
            lassign $rect x0 y0 x1 y1
            dict lappend pin_shapes $layer $rect
            foreach {edge touches} [list west [expr {$x0 == 0}] east [expr {$x1 == $width}] \
                    south [expr {$y0 == 0}] north [expr {$y1 == $height}]] {
                if {$touches && $layer eq [dict get $edge_layers $edge]} {
                    lappend edges $edge
                }
            }
        }
        if {[llength $edges] == 0} {
            lappend failures "$pin is not at the edge on its edge's layer"
            continue
        }
        dict incr counts "[lindex $edges 0] on [dict get $edge_layers [lindex $edges 0]]"

        # room for a wire from outside
        foreach shape $shapes {
            lassign $shape layer rect
            set spacing [expr {round([[$tech findLayer $layer] getSpacing] * $scale)}]
            set box [keepout $rect $spacing $size]
            foreach obstruction [expr {[dict exists $abstract obs_$layer] ? [dict get $abstract obs_$layer] : {}}] {
                if {[overlap $obstruction $box]} {
                    lappend failures "$pin: obstruction [join [lmap value $obstruction { microns $value $units }]] on $layer within spacing of the pin"
                    break
                }
            }
        }
    }

    # signal layers closed over the core, the layers above open between the straps
    set core_box [core_box $scale]
    set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
    set shares {}
    set closed {}
    foreach layer [$tech getLayers] {
        if {[$layer getType] ne "ROUTING"} {
            continue
        }
        set name [$layer getName]
        set rects [expr {[dict exists $abstract obs_$name] ? [dict get $abstract obs_$name] : {}}]
        if {[$layer getRoutingLevel] <= $top_level} {
            lappend closed $name
            lassign [union_area $rects $core_box] area open
            if {$open ne ""} {
                lappend failures "$name is open over the core near x = [microns [lindex $open 0] $units] to [microns [lindex $open 1] $units]"
            }
        } else {
            if {[dict exists $pin_shapes $name]} {
                lappend failures "signal pin on $name, above the signal layers"
            }
            foreach pin [dict keys $pins] {
                foreach shape [dict get $abstract pins_$pin] {
                    if {[lindex $shape 0] eq $name} {
                        lappend rects [lindex $shape 1]
                    }
                }
            }
            lassign [union_area $rects [list 0 0 $width $height]] area
            set free [expr {100.0 * (1.0 - double($area) / (wide($width) * $height))}]
            lappend shares [format "%s %.1f%% free" $name $free]
            if {$free < 50.0} {
                lappend failures [format "%s only %.1f%% free over the block" $name $free]
            }
        }
    }

    set summary {}
    dict for {where count} $counts {
        lappend summary "$count $where"
    }
    puts "abstract: [microns $width $units] by [microns $height $units] um, pins [join [lsort $summary] {, }]"
    puts "abstract: [lindex $closed 0] to [lindex $closed end] checked over the core, [join $shares {, }]"
    foreach failure [lrange $failures 0 19] {
        puts "abstract: $failure"
    }
    if {[llength $failures] > 0} {
        error "abstract $file: [llength $failures] failures"
    }
}

switch $view {
    abstract {
        set_thread_count $::env(NUM_CORES)
        read_db $::env(INPUT_DB)
        write_abstract $output $design
        replace_header $output "# $design abstract, generated from the routed block by make handoff"
        check_abstract $output
    }
    constraints {
        # The constraints are read again on the extracted wires, as in the final stage, so the
        # port budgets keep the reference register of the closed block.
        source [file join [file dirname [info script]] load.tcl]
        foreach corner $::env(CORNERS) {
            read_spef -corner $corner $::env([string toupper $corner]_SPEF_FILE)
        }
        set ::clock_tree_built 1
        read_sdc $::env(SDC_FILE)
        set_propagated_clock [all_clocks]
        write_sdc $output
        replace_header $output "# $design constraints of mode $::env(HANDOFF_MODE) after the clock tree, generated by make handoff"
    }
    model {
        # one corner a session
        source [file join [file dirname [info script]] load.tcl]
        set corner $::env(CORNERS)
        read_spef -corner $corner $::env([string toupper $corner]_SPEF_FILE)
        set ::clock_tree_built 1
        read_sdc $::env(SDC_FILE)
        set_propagated_clock [all_clocks]
        report_worst_slack -max -digits 1
        report_worst_slack -min -digits 1
        write_timing_model -corner $corner -library_name ${design}_$corner $output
        replace_header $output "/* $design timing model at the $corner corner, generated from the routed block by make handoff */"
    }
    logical {
        # The netlist without the cells that only the layout needs. The tie cells go too, and
        # each net that one drove is assigned its constant, so that the netlist keeps its function.
        set_thread_count $::env(NUM_CORES)
        read_db $::env(INPUT_DB)
        set physical {}
        set constants {}
        foreach inst [[ord::get_db_block] getInsts] {
            set master [[$inst getMaster] getName]
            if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
                dict set physical $master 1
            } elseif {[regexp {^TIE(HI|LO)} $master -> level]} {
                dict set physical $master 1
                foreach iterm [$inst getITerms] {
                    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                        lappend constants [list [[$iterm getNet] getName] [expr {$level eq "HI" ? "1'b1" : "1'b0"}]]
                    }
                }
            }
        }
        write_verilog -remove_cells [dict keys $physical] $output

        # constants in place of the tie cells
        set in [open $output]
        set text [read -nonewline $in]
        close $in
        # The writer keeps the tie cells, since they drive nets, so their one-line statements go here.
        set ties [regsub -all -line {^ *TIE(HI|LO)\S* [^\n]*;\n} $text "" text]
        set end [string last "endmodule" $text]
        set assigns {}
        foreach constant $constants {
            lassign $constant net value
            if {![regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $net]} {
                set net "\\$net "
            }
            lappend assigns " assign $net = $value;"
        }
        set out [open $output w]
        puts $out "[string range $text 0 [expr {$end - 1}]][join $assigns \n]\n[string range $text $end end]"
        close $out
        replace_header $output "// $design netlist without taps, fill, decaps and tie cells, generated from the routed block by make handoff"
        puts "logical: [dict size $physical] physical-only masters left out, $ties tie cells taken out, [llength $constants] tie nets assigned"
        if {$ties != [llength $constants]} {
            error "$ties tie cells taken out of the netlist, [llength $constants] in the layout"
        }
    }
    default {
        error "unknown view $view"
    }
}
