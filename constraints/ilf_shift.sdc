# Apalis-ILF scan shift mode, in ps and fF

# clk
create_clock -name clk -period 10000 [get_ports clk]

# reg_clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# uncertainty
set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so they take twice the derate of the cells.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]

# test mode
# Every flop shifts from SI to QN and every clock gate is held open, as on the tester.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set register_clock [at_mean_arrival reg_clk]

# scan chains, chain 15 on reg_clk
set core_scan_inputs [get_ports scan_en]
set core_scan_outputs {}
for {set chain 0} {$chain < 15} {incr chain} {
    lappend core_scan_inputs [get_ports "scan_in\[$chain\]"]
    lappend core_scan_outputs [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$core_clock -min 0 $core_scan_inputs
set_input_delay {*}$core_clock -max 4000 $core_scan_inputs
set_output_delay {*}$core_clock -min 0 $core_scan_outputs
set_output_delay {*}$core_clock -max 4000 $core_scan_outputs
set_input_delay {*}$register_clock -min 0 [get_ports {scan_in[15]}]
set_input_delay {*}$register_clock -max 4000 [get_ports {scan_in[15]}]
set_output_delay {*}$register_clock -min 0 [get_ports {scan_out[15]}]
set_output_delay {*}$register_clock -max 4000 [get_ports {scan_out[15]}]

# functional ports on clk
set core_inputs [get_ports -filter "direction == input" {rec_* side_* wack_* rst_n}]
set core_outputs [get_ports {rec_ready side_ready flt_* prog_*}]
set_input_delay {*}$core_clock -min 0 $core_inputs
set_input_delay {*}$core_clock -max 4000 $core_inputs
set_output_delay {*}$core_clock -min 0 $core_outputs
set_output_delay {*}$core_clock -max 4000 $core_outputs

# register port on reg_clk
set register_inputs [get_ports {reg_rst_n reg_req reg_we reg_addr* reg_wdata*}]
set register_outputs [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register_clock -min 0 $register_inputs
set_input_delay {*}$register_clock -max 4000 $register_inputs
set_output_delay {*}$register_clock -min 0 $register_outputs
set_output_delay {*}$register_clock -max 4000 $register_outputs

# clk and reg_clk crossings, found from the register-port registers
set core_data_pins {}
foreach pin [all_registers -clock clk -data_pins] {
    dict set core_data_pins [get_full_name $pin] $pin
}
set core_registers {}
foreach register [all_registers -clock clk -cells] {
    dict set core_registers [get_full_name $register] $register
}
set port_to_core_starts {}
set port_to_core_ends {}
foreach register [all_registers -clock reg_clk -cells] {
    set outputs [get_pins -of_objects $register -filter "direction == output"]
    foreach pin [get_fanout -from $outputs -endpoints_only] {
        set name [get_full_name $pin]
        if {[dict exists $core_data_pins $name]} {
            dict set port_to_core_starts [get_full_name $register] $register
            dict set port_to_core_ends $name $pin
        }
    }
}
set core_to_port_starts {}
set core_to_port_ends {}
foreach pin [all_registers -clock reg_clk -data_pins] {
    foreach start [get_fanin -to $pin -startpoints_only] {
        set register [get_cells -of_objects $start]
        if {[llength $register] == 1 && [dict exists $core_registers [get_full_name $register]]} {
            dict set core_to_port_starts [get_full_name $register] $register
            dict set core_to_port_ends [get_full_name $pin] $pin
        }
    }
}

# A request reaches clk through a two-flop synchronizer, and the held address and data are
# read only after it, so the crossing needs no more than one core period.
set_max_delay 941 -ignore_clock_latency -from [dict values $port_to_core_starts] -to [dict values $port_to_core_ends]
# The synchronizer and the held bus make hold across this crossing meaningless.
set_false_path -hold -from [dict values $port_to_core_starts] -to [dict values $port_to_core_ends]

# The acknowledge and the read data return the same way, bounded by the same period.
set_max_delay 941 -ignore_clock_latency -from [dict values $core_to_port_starts] -to [dict values $core_to_port_ends]
# The read data are held until the synchronized acknowledge, so hold is not checked here either.
set_false_path -hold -from [dict values $core_to_port_starts] -to [dict values $core_to_port_ends]
