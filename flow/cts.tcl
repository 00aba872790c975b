# Clock tree, with the SRAM clock pins on the register tree, then timing repair
source [file join [file dirname [info script]] load.tcl]

set db [ord::get_db]
set block [ord::get_db_block]

# SRAM clock pins on the plain clock off the net
# The tree builder puts macros on the plain clock on a tree of their own that runs well
# ahead of the flops, so their clock pins are taken off for the build and put back on the
# register tree. An SRAM behind its own clock gate stays, and the builder balances that
# branch against the flops.
set sram_clocks {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set pin [$inst findITerm clk]
    set gated 0
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            set gated 1
        }
    }
    if {!$gated} {
        lappend sram_clocks $pin
        $pin disconnect
    }
}

# tree on M5 and above
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -max_skew $::env(CTS_MAX_SKEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE)

# SRAM clock pins back, each on a buffer of its own
# The SRAM's clock pin (25 fF) and its wire made a shared register leaf the latest sink of
# the tree, 90 ps behind the flops, and a leaf of plain flops is some 90 um away. Each
# SRAM therefore gets the strongest tree buffer at its pin, fed from the net of the plain
# tree that brings it closest to the mean register arrival. A net behind a clock gate
# would clock the SRAM only while that gate is open, so the walk stops at the gates.
set plain_tree {}
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend plain_tree $inst
            lappend nets [[$inst findITerm Y] getNet]
        }
    }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
        lappend arrivals $arrival
    }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]

# Nets within 100 um are ranked by a rough guess (40 ps for the buffer, 0.3 ps a micron of
# wire), and the best eight are timed in place. A farther net would carry a long branch
# that slows its own registers.
set sram_buffer [$db findMaster [lindex $::env(CTS_BUFFERS) end]]
set dbu [$block getDefUnits]
set count 0
foreach pin $sram_clocks {
    lassign [$pin getAvgXY] found x y
    set guesses {}
    foreach inst $plain_tree {
        lassign [$inst getLocation] tree_x tree_y
        set distance [expr {(abs($tree_x - $x) + abs($tree_y - $y)) / double($dbu)}]
        if {$distance > 100.0} {
            continue
        }
        set guess [expr {[get_property [get_pins [$inst getName]/A] arrival_max_rise] + 40.0 + 0.3 * $distance}]
        lappend guesses [list [expr {abs($guess - $target)}] $inst $distance]
    }
    set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$count]
    set net [odb::dbNet_create $block clknet_sram_$count]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $pin connect $net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set sram_pin [get_pins [[$pin getInst] getName]/clk]
    set best ""
    if {[llength $guesses] == 0} {
        error "no net of the plain tree within 100 um of [[$pin getInst] getName]"
    }
    foreach guess [lrange [lsort -real -index 0 $guesses] 0 7] {
        lassign $guess - inst distance
        [$buffer findITerm A] connect [[$inst findITerm A] getNet]
        estimate_parasitics -placement
        set miss [expr {abs([get_property $sram_pin arrival_max_rise] - $target)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $inst $distance]
        }
        [$buffer findITerm A] disconnect
    }
    lassign $best miss inst distance
    [$buffer findITerm A] connect [[$inst findITerm A] getNet]
    puts [format "%s: on %s, fed beside %s, %.1f um away, %.1f ps off the mean register arrival of %.1f ps" \
        [[$pin getInst] getName] [$buffer getName] [$inst getName] $distance $miss $target]
    incr count
}
# The new buffers stand on the macros' pin edges, inside the halos.
detailed_placement

# constraints again, now that the port budgets can count from the tree
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew -digits 1

# repair
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_clock_skew -digits 1

write_db $::env(OUTPUT_DB)
write_def $::env(OUTPUT_DEF)
write_verilog $::env(OUTPUT_NETLIST)
