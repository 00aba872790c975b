# Clock tree, with the SRAM clock pins on the register tree, then timing repair
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]

# SRAM clock pins on the plain clock off the net
# The tree builder puts macros on the plain clock on a tree of their own that runs well
# ahead of the flops, so their clock pins are taken off for the build and put back on the
# register tree. An SRAM behind its own clock gate stays, and the builder balances that
# branch against the flops.
set sram_clocks {}
set plain_flops {}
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
        foreach iterm [[$pin getNet] getITerms] {
            set sink [$iterm getInst]
            if {[string match SDFH* [[$sink getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend plain_flops $sink
            }
        }
        lappend sram_clocks $pin
        $pin disconnect
    }
}

# tree on M5 and above
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement
clock_tree_synthesis -root_buf $::env(CTS_ROOT_BUFFER) -buf_list $::env(CTS_BUFFERS) \
    -max_skew $::env(CTS_MAX_SKEW) -sink_clustering_size $::env(CTS_CLUSTER_SIZE)

# SRAM clock pins back, each on the nearest leaf net of the register tree
# Only leaves of flops that shared the SRAMs' clock net before the build count, since a
# leaf behind a clock gate would clock the SRAM only while that gate is open.
set leaves {}
foreach inst [lsort -unique $plain_flops] {
    set net [[$inst findITerm CLK] getNet]
    if {[dict exists $leaves [$net getName]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && [string match BUF* [[$driver getMaster] getName]]} {
            dict set leaves [$net getName] [list $net {*}[$driver getLocation]]
        }
    }
}
if {[llength $sram_clocks] > 0 && [dict size $leaves] == 0} {
    error "no leaf of the register tree for the SRAM clock pins"
}
foreach pin $sram_clocks {
    lassign [[$pin getInst] getLocation] x y
    set best ""
    set best_distance 1e30
    foreach leaf [dict values $leaves] {
        lassign $leaf leaf_net leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance < $best_distance} {
            set best $leaf_net
            set best_distance $distance
        }
    }
    $pin connect $best
    puts [format "%s: on leaf net %s, %.1f um away" [[$pin getInst] getName] [$best getName] \
        [expr {$best_distance / double([$block getDefUnits])}]]
}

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
