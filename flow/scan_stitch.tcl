# Scan chains by location: chains 0 to 14 on clk flops, chain 15 on reg_clk flops
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]

# flops by clock
# The database escapes brackets in instance names and the timer does not, so names are
# compared without the escapes.
proc plain_name {inst} {
    string map {\\ {}} [$inst getName]
}
set register_flops {}
foreach register [all_registers -clock reg_clk -edge_triggered -cells] {
    dict set register_flops [get_full_name $register] 1
}
set core_flops {}
set port_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set flop [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[dict exists $register_flops [plain_name $inst]]} {
        lappend port_flops $flop
    } else {
        lappend core_flops $flop
    }
}

# synchronizer first stages
# A flop whose D comes from an input port or from a flop of the other clock, with nothing
# but buffers and inverters between, is the first stage of a synchronizer, and no chain
# may end on it.
proc d_source {inst} {
    set net [[$inst findITerm D] getNet]
    for {set level 0} {$level < 8 && $net ne "NULL"} {incr level} {
        if {[llength [$net getBTerms]] > 0} {
            return PORT
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
            }
        }
    }
    return ""
}
set first_stages {}
foreach flop [concat $core_flops $port_flops] {
    set inst [lindex $flop 0]
    set source [d_source $inst]
    if {$source eq "PORT"} {
        dict set first_stages [$inst getName] 1
    } elseif {$source ne "" && [string match SDFH* [[$source getMaster] getName]]
              && [dict exists $register_flops [plain_name $source]] != [dict exists $register_flops [plain_name $inst]]} {
        dict set first_stages [$inst getName] 1
    }
}
puts "synchronizer first stages: [dict size $first_stages]"

# up the west half of a group and down its east half, so that both ends come back south
proc chain_order {flops} {
    set by_x [lsort -integer -index 1 $flops]
    set half [expr {[llength $by_x] / 2}]
    set west [lsort -integer -index 2 [lrange $by_x 0 [expr {$half - 1}]]]
    set east [lsort -integer -decreasing -index 2 [lrange $by_x $half end]]
    return [concat $west $east]
}

# the last flop of a chain must not be a synchronizer's first stage
proc chain_end {order first_stages} {
    set index [expr {[llength $order] - 1}]
    while {$index > 0 && [dict exists $first_stages [[lindex $order $index 0] getName]]} {
        incr index -1
    }
    set flop [lindex $order $index]
    return [concat [lreplace $order $index $index] [list $flop]]
}

proc stitch {chain order} {
    set block [ord::get_db_block]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach flop $order {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $net
        }
    }

    # scan_out leaves the tied-off buffer for the last flop; the buffer and tie cell go once nothing reads them
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old_net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $net
    while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$old_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads > 0} {
            break
        }
        odb::dbNet_destroy $old_net
        set old_net NULL
        if {$driver ne ""} {
            foreach iterm [$driver getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    set old_net [$iterm getNet]
                }
            }
            odb::dbInst_destroy $driver
        }
    }
    return [llength $order]
}

# The scan-in pins are matched to the strips from west to east by their place on the south edge.
set core_chains {}
for {set chain 0} {$chain < $::env(SCAN_CORE_CHAINS)} {incr chain} {
    lappend core_chains [list $chain [[[$block findBTerm "scan_in\[$chain\]"] getBBox] xMin]]
}
set core_chains [lsort -integer -index 1 $core_chains]

# chains 0 to 14: equal shares of the clk flops in strips from west to east
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
set lengths {}
for {set strip 0} {$strip < $::env(SCAN_CORE_CHAINS)} {incr strip} {
    set first [expr {$strip * $count / $::env(SCAN_CORE_CHAINS)}]
    set last [expr {($strip + 1) * $count / $::env(SCAN_CORE_CHAINS) - 1}]
    set chain [lindex $core_chains $strip 0]
    dict set lengths $chain [stitch $chain [chain_end [chain_order [lrange $core_flops $first $last]] $first_stages]]
}

# chain 15: the reg_clk flops
dict set lengths $::env(SCAN_CORE_CHAINS) [stitch $::env(SCAN_CORE_CHAINS) [chain_end [chain_order $port_flops] $first_stages]]
puts "scan chain lengths: [lmap chain [lsort -integer [dict keys $lengths]] {dict get $lengths $chain}]"

write_db $::env(OUTPUT_DB)
write_verilog $::env(OUTPUT_NETLIST)
