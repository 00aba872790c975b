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

# macros fixed, upright or flipped, on the grid, inside the core and apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED}} {
        lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 R180 MX MY}} {
        lappend failures "macro $name is turned [$inst getOrient], across the rows"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend failures "macro $name at ($x, $y) is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name reaches outside the core"
    }
    foreach other $macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
    lappend macros $inst
}
puts "macros: [llength $macros] checked"

write_def $::env(OUTPUT_DEF)

if {[llength $failures] > 0} {
    error [join $failures "\n"]
}
puts "constraints, supplies, macros: clean"
