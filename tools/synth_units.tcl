# Synthesis with the units kept as modules, for cell counts by unit (make synth-units)

set_thread_count $::env(NUM_CORES)

# libraries, SRAM views last
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}

# the flow's cell choice and register policy
set_dont_use $::env(DONT_USE_CELLS)
set_tie_cells -high $::env(TIEHI_CELL_AND_PORT) -low $::env(TIELO_CELL_AND_PORT)
set_port_buffer [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]
set_register_policy free

# A register's complement cannot be taken across a kept border, so this netlist has a few
# percent more cells than the flow's flat one.
set_keep_hierarchy {ilf_front ilf_back ilf_in_seq ilf_dbf_ver ilf_lag_store ilf_dbf_tbuf ilf_dbf_hor
    ilf_dbf_luma_edge ilf_dbf_chroma_edge ilf_front_emit ilf_lb_ctrl ilf_back_seq ilf_back_fifo ilf_sao
    ilf_alf_cls ilf_alf_window ilf_alf_luma ilf_alf_filter ilf_alf_chroma ilf_ccalf ilf_out ilf_back_lag
    ilf_back_line ilf_regs ilf_progress}

# design
read_rtl -top $::env(DESIGN_NAME) -include $::env(VERILOG_INCLUDE_DIRS) {*}$::env(VERILOG_FILES)
link_design
set_dont_touch [get_cells -hierarchical -filter "ref_name =~ ICG*"]
read_sdc -read_dir $::env(SDC_HELPER_DIR) $::env(SDC_FILE)

synthesize -effort $::env(SYNTH_EFFORT)
report_cell_usage > $::env(REPORTS_DIR)/units_cells.txt
