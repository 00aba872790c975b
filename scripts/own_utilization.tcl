# Utilization of the core by standard cells and macros, at the floorplan or on the final layout
set stage $::env(UTILIZATION_STAGE)
set target_pct $::env(CORE_UTILIZATION)
set tolerance_pct [expr {[info exists ::env(UTILIZATION_TOLERANCE)] ? $::env(UTILIZATION_TOLERANCE) : 2.0}]
set record $::env(UTILIZATION_RECORD)

if {![file exists $::env(INPUT_DB)]} {
    puts "FAIL utilization ($stage): no $::env(INPUT_DB)"
    exit 1
}
puts "input: $::env(INPUT_DB)"
read_db $::env(INPUT_DB)

# areas
# At the floorplan every flop is counted at the size of its scan twin, as the outline was sized.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set cell_area 0.0
set macro_area 0.0
set tap_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regexp {^(FILLER|DECAP)} $name]} {
        continue
    }
    if {$stage eq "start" && [regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $name -> size flavor]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
    }
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match TAPCELL* $name]} {
        set tap_area [expr {$tap_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
    }
}
set core [$block getCoreArea]
set core_width [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]
set core_area [expr {$core_width * $core_height}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

puts [format "FIGURE utilization_%s_core_um %.3f x %.3f" $stage $core_width $core_height]
puts [format "FIGURE utilization_%s_cells %d (%.0f um2)" $stage $cells $cell_area]
puts [format "FIGURE utilization_%s_macro_um2 %.0f" $stage $macro_area]
puts [format "FIGURE utilization_%s_tap_um2 %.0f" $stage $tap_area]
puts [format "FIGURE utilization_%s_pct %.2f" $stage $utilization]

# start: against the floorplan's aim, and kept for the end
if {$stage eq "start"} {
    set channel [open $record w]
    puts $channel [list $core_width $core_height $utilization]
    close $channel
    if {abs($utilization - $target_pct) > $tolerance_pct} {
        puts [format "FAIL utilization (start): %.2f%%, aim %s%% within %g points" $utilization $target_pct $tolerance_pct]
        exit 1
    }
    puts [format "PASS utilization (start): %.2f%%, aim %s%% within %g points" $utilization $target_pct $tolerance_pct]
    exit 0
}

# end: the same outline as at the start
if {![file exists $record]} {
    puts "FAIL utilization (end): no start figure in $record"
    exit 1
}
set channel [open $record]
lassign [gets $channel] start_width start_height start_utilization
close $channel
if {abs($start_width - $core_width) > 0.001 || abs($start_height - $core_height) > 0.001} {
    puts [format "FAIL utilization (end): core %.3f x %.3f um, but the floorplan has %.3f x %.3f um" \
        $core_width $core_height $start_width $start_height]
    exit 1
}
puts [format "FIGURE utilization_growth_points %.2f" [expr {$utilization - $start_utilization}]]
puts [format "PASS utilization (end): %.2f%%, %.2f%% at the start" $utilization $start_utilization]
