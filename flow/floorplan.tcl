# Floorplan: the fixed outline, and the utilization that the netlist gives it
set_thread_count $::env(NUM_CORES)
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $::env(DESIGN_NAME)
read_sdc $::env(SDC_FILE)

# area to place
# Every flop is counted at the size of its scan twin, because the swap follows at once.
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w)$} [$master getName] -> size flavor]} {
        set master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline, fixed at RTL freeze
set core [split $::env(CORE_AREA)]
set core_area [expr {([lindex $core 2] - [lindex $core 0]) * ([lindex $core 3] - [lindex $core 1])}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "cells %.0f um2, macros %.0f um2, core %s um, utilization %.2f%% (planned %s%%)" \
    $cell_area $macro_area $::env(CORE_AREA) $utilization $::env(CORE_UTILIZATION)]

initialize_floorplan -site $::env(PLACE_SITE) -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA)
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

write_db $::env(OUTPUT_DB)
