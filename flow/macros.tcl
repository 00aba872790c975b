# Macro placement: line-buffer banks along the north edge, filter sets in the north-east corner
source [file join [file dirname [info script]] load.tcl]

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

# macros by master
foreach inst [$block getInsts] {
    dict lappend macros [[$inst getMaster] getName] $inst
}
set banks [lmap pair [lsort -dictionary -index 0 [lmap bank [dict get $macros fakeram7_256x256] {list [$bank getName] $bank}]] {lindex $pair 1}]
set alf_sets [lindex [dict get $macros fakeram_256x128] 0]
set side_above [lindex [dict get $macros fakeram_256x64] 0]
if {[llength $banks] != 8} {
    error "expected 8 line-buffer banks, found [llength $banks]"
}

# bank pairs
# The left bank of a pair is turned R180 and the right one mirrored MX, so that both pin
# edges face the channel between them with clock, address and enables at its south end.
set bank_master [[lindex $banks 0] getMaster]
set bank_width [expr {double([$bank_master getWidth]) / $dbu}]
set bank_height [expr {double([$bank_master getHeight]) / $dbu}]
set sets_width [expr {double([[$alf_sets getMaster] getWidth]) / $dbu}]
set pair_width [expr {2 * $bank_width + $::env(BANK_CHANNEL)}]

# The pairs stand back to back from the west edge, with only their halos between them.
# Rows left between two pairs filled with logic that talks to the channels and the strip,
# and those nets crossed the banks where M6 is the only horizontal layer (the SRAMs block
# M1 to M4). The rows that are left over now lie together east of the last pair, open to
# the strip below.
set pair_gap $::env(BANK_PAIR_GAP)
if {$pair_gap < 2 * $::env(MACRO_HALO)} {
    error "BANK_PAIR_GAP is $pair_gap um, less than two halos"
}
set row_width [expr {4 * $pair_width + 3 * $pair_gap + $sets_width + 2 * $::env(MACRO_HALO)}]
if {$row_width > $core_right - $core_left} {
    error [format "core is %.1f um wide, too narrow for the bank row of %.1f um" [expr {$core_right - $core_left}] $row_width]
}
# place_macro moves a macro onto the routing tracks, so every macro is asked for one track
# inside the core edge that it stands on.
set track 0.048
set bank_y [expr {$core_top - $bank_height - $track}]
for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {$core_left + $pair * ($pair_width + $pair_gap)}]
    place_macro -macro_name [[lindex $banks [expr {2 * $pair}]] getName] \
        -location [list $x $bank_y] -orientation R180
    place_macro -macro_name [[lindex $banks [expr {2 * $pair + 1}]] getName] \
        -location [list [expr {$x + $bank_width + $::env(BANK_CHANNEL)}] $bank_y] -orientation MX
}

# filter sets, pins facing west toward the luma filter
place_macro -macro_name [$alf_sets getName] \
    -location [list [expr {$core_right - $sets_width - $track}] [expr {$core_top - double([[$alf_sets getMaster] getHeight]) / $dbu - $track}]] \
    -orientation R0

# side info of the row above, on the south edge
# Its east edge stops short of the middle so that the clock pin at the centre of the south
# edge has a free column above it.
set above_width [expr {double([[$side_above getMaster] getWidth]) / $dbu}]
set middle [expr {($core_left + $core_right) / 2}]
place_macro -macro_name [$side_above getName] \
    -location [list [expr {$middle - $above_width - 6.0}] [expr {$core_bottom + $track}]] -orientation R0

foreach inst [concat $banks $alf_sets $side_above] {
    $inst setPlacementStatus FIRM
}

# rows and keep-outs
cut_rows -halo_width_x $::env(MACRO_HALO) -halo_width_y $::env(MACRO_HALO)
foreach inst [concat $banks $alf_sets $side_above] {
    set box [$inst getBBox]
    create_blockage -region [list \
        [expr {double([$box xMin]) / $dbu - $::env(MACRO_HALO)}] [expr {double([$box yMin]) / $dbu - $::env(MACRO_HALO)}] \
        [expr {double([$box xMax]) / $dbu + $::env(MACRO_HALO)}] [expr {double([$box yMax]) / $dbu + $::env(MACRO_HALO)}]]
}

# bank channels
# The channel carries about a thousand SRAM pins. Global placement keeps logic out of it,
# and the soft blockage still lets the legalizer put the SRAM inputs' hold buffers there.
for {set pair 0} {$pair < 4} {incr pair} {
    set left_box [[lindex $banks [expr {2 * $pair}]] getBBox]
    set right_box [[lindex $banks [expr {2 * $pair + 1}]] getBBox]
    create_blockage -soft -region [list \
        [expr {double([$left_box xMax]) / $dbu}] [expr {double([$left_box yMin]) / $dbu}] \
        [expr {double([$right_box xMin]) / $dbu}] [expr {double([$left_box yMax]) / $dbu}]]
}

write_db $::env(OUTPUT_DB)
