# Picture of the placed or routed block
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
}
read_def $::env(INPUT_DEF)

save_image -width 1600 $::env(OUTPUT_IMAGE)
