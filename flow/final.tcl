# Fill, final checks, extraction and timing at both corners, and the final views
source [file join [file dirname [info script]] load.tcl]

set reports $::env(REPORTS_DIR)
set final $::env(FINAL_DIR)
set design $::env(DESIGN_NAME)
file mkdir $final

# fill
filler_placement $::env(FILL_CELLS)
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

# antennas and the router's own rule check with the fill in place
set antennas [check_antennas -report_file $reports/final_antenna.rpt]
drt::check_drc -output_file $reports/final_drc.rpt
set drc_markers 0
if {[file exists $reports/final_drc.rpt]} {
    set drc_file [open $reports/final_drc.rpt]
    set drc_markers [regexp -all -line {^\s*violation type:} [read $drc_file]]
    close $drc_file
}

# nets left without wires
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getITermCount] + [$net getBTermCount] < 2} {
        continue
    }
    if {[$net getWire] eq "NULL"} {
        incr unrouted
    }
}

# views
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $final/$design.odb
write_def $final/$design.def
write_verilog $final/$design.v
write_verilog -include_pwr_gnd $final/$design.pwr.v

# extraction
# The kit has one set of extraction rules, so both corners get the same parasitics.
extract_parasitics -ext_model_file $::env(RCX_RULES)
foreach corner $::env(CORNERS) {
    write_spef $final/${design}_$corner.spef
    read_spef -corner $corner $final/${design}_$corner.spef
}

# The port budgets are read again, so that the mean clock arrival is that of the extracted tree.
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# timing at each corner
set slack_file [open $reports/final_slack.txt w]
foreach corner $::env(CORNERS) {
    foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -corner $corner -group_path_count 1 -sort_by_slack] 0]
        set slack [expr {$path eq "" ? "none" : [format %.1f [get_property $path slack]]}]
        puts $slack_file "$corner $side $slack"
    }
}
close $slack_file
report_tns -digits 1 >> $reports/final_slack.txt
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/final_setup_paths.txt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.txt
report_clock_skew -digits 1 > $reports/final_skew.txt
report_design_area > $reports/final_area.txt
report_cell_usage > $reports/final_cells.txt

# summary for the route check
set summary [open $reports/final_checks.txt w]
puts $summary "drc_markers $drc_markers"
puts $summary "antenna_violations $antennas"
puts $summary "unrouted_nets $unrouted"
close $summary
puts "final: $drc_markers rule markers, $antennas antenna violations, $unrouted unrouted nets"
