# Timing and size after placement, slow corner with derates and uncertainty
source [file join [file dirname [info script]] load.tcl]

estimate_parasitics -placement
set reports $::env(REPORTS_DIR)

report_worst_slack -max -digits 1 > $reports/worst_slack.txt
report_tns -max -digits 1 > $reports/tns.txt
report_checks -path_delay max -group_path_count $::env(REPORT_PATH_COUNT) -format end > $reports/endpoints.txt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $reports/paths.txt
check_setup -verbose > $reports/check_setup.txt
report_design_area > $reports/area.txt
report_cell_usage > $reports/cells.txt
