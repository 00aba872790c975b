# Synthesis of the block for gatesyn, driven by the flow's variables (flow/config.mk)

set_thread_count $::env(NUM_CORES)

# libraries, SRAM views last
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}

# Only flops with a scan twin may be used, so that the scan swap after the floorplan can
# replace every one of them.
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)
set_port_buffer [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]

# Registers may store the complement and equal ones may be joined. Every flop of the kit
# has only an inverted output, so a register that must keep its polarity costs an inverter,
# and the line and lag stores copy one register into the next: 96,000 inverters in all.
set_register_policy free

# design
read_rtl -top $::env(DESIGN_NAME) -include $::env(VERILOG_INCLUDE_DIRS) {*}$::env(VERILOG_FILES)
link_design
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

# The stages guide the equivalence check from the RTL to the netlist.
synthesize -effort $::env(SYNTH_EFFORT) -stages $::env(RESULTS_DIR)/stages

# results
write_netlist $::env(RESULTS_DIR)/1_synth.v
report_results > $::env(REPORTS_DIR)/synth_results.txt
report_estimate > $::env(REPORTS_DIR)/synth_estimate.txt
report_cell_usage -flat > $::env(REPORTS_DIR)/synth_cells.txt
report_checks -path_count 10 > $::env(REPORTS_DIR)/synth_paths.txt
