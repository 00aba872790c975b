# Scan flops: every DFFHQNx<n> becomes SDFHx<n> of the same flavor, SE on scan_en
# The constraints are read after the swap, because exceptions on replaced flops would be dropped.
set_thread_count $::env(NUM_CORES)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
read_db $::env(INPUT_DB)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# The two masters differ in their pins, so each flop is built again under its own name
# with the same nets on D, CLK and QN. SI stays open until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w)$} [[$inst getMaster] getName] -> size flavor]} {
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${size}_ASAP7_75t_$flavor] $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# every flop must now be a scan flop
read_sdc $::env(SDC_FILE)
set plain 0
foreach register [all_registers -edge_triggered -cells] {
    if {[get_property $register is_memory] || [get_property $register is_macro]} {
        continue
    }
    if {![string match SDFH* [get_property $register ref_name]]} {
        puts "no scan twin: [get_full_name $register] ([get_property $register ref_name])"
        incr plain
    }
}
puts "scan flops: $swapped swapped, $plain left without a scan twin"
if {$plain > 0} {
    error "flops without a scan twin"
}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

write_db $::env(OUTPUT_DB)
