# Checks for CI on the stitched global placement
source [file join [file dirname [info script]] load.tcl]

set reports $::env(REPORTS_DIR)
set failures {}

# every endpoint constrained
check_setup -unconstrained_endpoints -verbose > $reports/unconstrained.txt
if {[file size $reports/unconstrained.txt] > 0} {
    lappend failures "unconstrained endpoints, listed in $reports/unconstrained.txt"
}

# every supply pin on a supply net, and both grids whole with every macro on them
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "open supply pin: [$inst getName]/[[$iterm getMTerm] getName]"
            incr open
        }
    }
}
if {$open > 0} {
    lappend failures "$open supply pins on no net"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "$net grid: $message"
    }
}

write_def $::env(OUTPUT_DEF)

if {[llength $failures] > 0} {
    error [join $failures "\n"]
}
puts "constraints, supplies: clean"
