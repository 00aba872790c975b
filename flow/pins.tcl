# Pin plan: streams in on the west, results on the east, control on the south
source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set core [$block getCoreArea]
set core_bottom [expr {double([$core yMin]) / $dbu}]

# logic strip below the banks
set strip_top $core_bottom
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x256"} {
        set strip_top [expr {double([[$inst getBBox] yMin]) / $dbu}]
        break
    }
}
set strip [format "%.2f-%.2f" [expr {$core_bottom + 4.0}] [expr {$strip_top - 4.0}]]

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

# west: samples and side info
set_io_pin_constraint -region left:$strip -pin_names [port_names {rec_* side_*}]

# east: filtered samples, acknowledge and progress
set_io_pin_constraint -region right:$strip -pin_names [port_names {flt_* wack_* prog_*}]

# south: clock in the middle, resets beside it, register port to the west, scan along the edge
set middle [expr {$die_width / 2}]
place_pin -pin_name clk -layer $::env(IO_PLACER_V) -location [list $middle 0] -force_to_die_boundary
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" [expr {$middle - 24.0}] [expr {$middle + 24.0}]] \
    -pin_names [port_names {rst_n reg_clk reg_rst_n}]
set_io_pin_constraint -region [format "bottom:%.2f-%.2f" 6.0 [expr {$middle - 24.0}]] \
    -pin_names [port_names {reg_req reg_we reg_addr* reg_wdata* reg_ack reg_rdata*}]
set_io_pin_constraint -region bottom:* -pin_names [port_names {scan_*}]

place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 4 -min_distance 2 -min_distance_in_tracks

write_db $::env(OUTPUT_DB)
