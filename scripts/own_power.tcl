# Standard-cell power of the workload windows, idle and half load against full load
set max_idle_ratio 0.15
set max_half_ratio 0.55

# design
set_thread_count $::env(NUM_CORES)
foreach lib $::env(LIB_FILES) {
    read_liberty $lib
}
if {[info exists ::env(INPUT_DEF)] && $::env(INPUT_DEF) ne ""} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(SC_LEF)
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_def $::env(INPUT_DEF)
} else {
    read_db $::env(INPUT_DB)
}
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
if {[info exists ::env(SPEF_FILE)] && $::env(SPEF_FILE) ne ""} {
    read_spef $::env(SPEF_FILE)
    set parasitics "extracted ($::env(SPEF_FILE))"
} else {
    estimate_parasitics -placement
    set parasitics "estimated from the placement"
}
puts "parasitics: $parasitics"

# windows
# The group's total is the fourth figure of its line in the text report, in watts.
proc group_power_mw {text group} {
    foreach line [split $text "\n"] {
        if {[lindex $line 0] eq $group && [llength $line] >= 5} {
            return [expr {1000.0 * [lindex $line 4]}]
        }
    }
    puts "FAIL power: no $group line in the power report"
    exit 1
}

set reports $::env(REPORTS_DIR)
file mkdir $reports
set activity $::env(ACTIVITY_DIR)
foreach window {full half idle} {
    read_saif -scope ilf_tb/dut [file join $activity $window.saif]
    set report [file join $reports power_$window.txt]
    report_power -digits 6 > $report
    set channel [open $report]
    set text [read $channel]
    close $channel
    set total_mw [group_power_mw $text Total]
    set macro_mw [group_power_mw $text Macro]
    set pad_mw [group_power_mw $text Pad]
    set cell_mw($window) [expr {$total_mw - $macro_mw - $pad_mw}]
    puts [format "FIGURE %s_cell_power_mw %.3f" $window $cell_mw($window)]
    puts [format "FIGURE %s_macro_power_mw %.3f" $window $macro_mw]
}

# ratios
set failed 0
if {$cell_mw(full) <= 0.0} {
    puts "FAIL power: full-load standard-cell power is $cell_mw(full) mW"
    exit 1
}
set idle_ratio [expr {$cell_mw(idle) / $cell_mw(full)}]
set half_ratio [expr {$cell_mw(half) / $cell_mw(full)}]
puts [format "FIGURE idle_to_full_pct %.1f" [expr {100.0 * $idle_ratio}]]
puts [format "FIGURE half_to_full_pct %.1f" [expr {100.0 * $half_ratio}]]
if {$idle_ratio > $max_idle_ratio} {
    puts [format "FAIL idle power is %.1f%% of full load, bar %.0f%%" [expr {100.0 * $idle_ratio}] [expr {100.0 * $max_idle_ratio}]]
    set failed 1
}
if {$half_ratio > $max_half_ratio} {
    puts [format "FAIL half-load power is %.1f%% of full load, bar %.0f%%" [expr {100.0 * $half_ratio}] [expr {100.0 * $max_half_ratio}]]
    set failed 1
}
if {$failed} {
    puts "FAIL power ratios ($parasitics)"
    exit 1
}
puts "PASS power ratios ($parasitics)"
