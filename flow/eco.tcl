# Threshold swaps on the routed block for the last setup misses at the slow corner
source [file join [file dirname [info script]] load.tcl]

set reports $::env(REPORTS_DIR)
set margin $::env(ECO_SETUP_MARGIN)

# extracted wires, read as the final stage reads them
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(CORNERS) {
    set spef $::env(RESULTS_DIR)/eco_$corner.spef
    write_spef $spef
    read_spef -corner $corner $spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc worst_slack {side corner} {
    set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
    return [expr {$path eq "" ? 1e9 : [get_property $path slack]}]
}

set before_setup [worst_slack max slow]
set before_hold [worst_slack min fast]

# Every RVT cell on a path short of the margin takes its LVT twin, which has the same
# footprint and pins, so no wire moves. The full adders come in one size only, so
# resizing cannot help on the long carry chains of the edge filters.
set log [open $reports/eco_swaps.txt w]
set swaps 0
for {set round 1} {$round <= 6} {incr round} {
    set paths [find_timing_paths -path_delay max -corner slow -sort_by_slack \
                   -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
    set changed 0
    foreach path $paths {
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            set cell [get_cells -quiet -of_objects $pin]
            if {$cell eq ""} {
                continue
            }
            set master [get_property $cell ref_name]
            if {![string match *_ASAP7_75t_R $master]} {
                continue
            }
            set twin [string map {_75t_R _75t_L} $master]
            if {[get_lib_cells -quiet */$twin] eq ""} {
                continue
            }
            replace_cell $cell $twin
            puts $log "$round [get_full_name $cell] $master $twin"
            incr changed
        }
    }
    puts "eco: round $round, [llength $paths] endpoints under $margin ps, $changed cells swapped"
    incr swaps $changed
    if {$changed == 0} {
        break
    }
}
close $log

set after_setup [worst_slack max slow]
set after_hold [worst_slack min fast]
puts [format "eco: %d cells swapped, setup at slow %.1f -> %.1f ps, hold at fast %.1f -> %.1f ps" \
          $swaps $before_setup $after_setup $before_hold $after_hold]

write_db $::env(OUTPUT_DB)
