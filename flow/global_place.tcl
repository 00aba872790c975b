# First global placement, timing driven
source [file join [file dirname [info script]] load.tcl]

global_placement -timing_driven -density $::env(PLACE_DENSITY) -random_seed $::env(PLACE_SEED)

write_db $::env(OUTPUT_DB)
