# Libraries, the previous stage's database and the constraints
set_thread_count $::env(NUM_CORES)

# slow and fast corners
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
    foreach lib $::env([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $lib
    }
}
read_db $::env(INPUT_DB)

# After the tree the port budgets count from its mean arrival.
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)

# weak cells barred from repair
set_dont_use $::env(LAYOUT_DONT_USE_CELLS)

if {[info exists ::clock_tree_built]} {
    set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
