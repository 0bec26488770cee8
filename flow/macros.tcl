source flow/settings.tcl

read_db $build/2_scan.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $units}]
set core_ly [expr {double([$core yMin]) / $units}]
set core_ux [expr {double([$core xMax]) / $units}]
set core_uy [expr {double([$core yMax]) / $units}]

# MEMORIES BY UNIT
set row_memories {}
set partial_sums {}
foreach unit $memory_row_units {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeram_256x128" && [string match $unit.* [$inst getName]]} {
            lappend found [$inst getName]
        }
    }
    lappend row_memories {*}[lsort -dictionary $found]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeregfile_128x64" && [string match $partial_sum_unit.* [$inst getName]]} {
        lappend partial_sums [$inst getName]
    }
}
if {[llength $row_memories] != 9 || [llength $partial_sums] != 1} {
    error "expected nine 256x128 memories and one 128x64, found [llength $row_memories] and [llength $partial_sums]"
}

# MEMORY ROW
# Pins lie on one long edge with the read data at its south end. Even places are mirrored
# (FN, pins east) and odd places are not (N, pins west), so each pair faces a shared pin
# channel and turns its back to the next pair.
set memory [$block findInst [lindex $row_memories 0]]
set width [expr {double([[$memory getMaster] getWidth]) / $units}]
set height [expr {double([[$memory getMaster] getHeight]) / $units}]

# Tops align under the core edge on the 2.16 um step, so the M4 pins sit on tracks.
set row_y [expr {floor(($core_uy - $height) / $snap) * $snap}]
set x $core_lx
set place 0
foreach name $row_memories {
    set orientation [expr {$place % 2 == 0 ? "MY" : "R0"}]
    place_macro -macro_name $name -location [list $x $row_y] -orientation $orientation -exact
    set gap [expr {$place % 2 == 0 ? $channel : $back_gap}]
    set x [expr {ceil(($x + $width + $gap) / $site_width) * $site_width}]
    incr place
}
set row_end [expr {double([[[$block findInst [lindex $row_memories end]] getBBox] xMax]) / $units}]
if {$row_end > $core_ux} {
    error [format "the memory row needs %.2f um of the core's %.2f um" [expr {$row_end - $core_lx}] [expr {$core_ux - $core_lx}]]
}

# PIN CHANNELS
# Logic in the channels would crowd the wires to the pins: soft blockages keep placement
# out and leave room for the buffers that repair puts there.
for {set place 0} {$place < 8} {incr place 2} {
    set left [$block findInst [lindex $row_memories $place]]
    set right [$block findInst [lindex $row_memories [expr {$place + 1}]]]
    set channel_box [odb::dbBlockage_create $block \
        [[$left getBBox] xMax] [[$left getBBox] yMin] [[$right getBBox] xMin] [[$right getBBox] yMax]]
    $channel_box setSoft
}

# PARTIAL SUMS
# The two-port memory stands on the west edge beside the decimator, mirrored so that its
# pins face the logic: a gap below the memory row, or where the logic under the row is
# too low for that gap, in the core's south-west corner.
set regfile [$block findInst [lindex $partial_sums 0]]
set regfile_height [expr {double([[$regfile getMaster] getHeight]) / $units}]
if {$partial_sum_place eq "south"} {
    set regfile_y $core_ly
} else {
    set regfile_y [expr {floor(($row_y - $west_memory_gap - $regfile_height) / $snap) * $snap}]
}
place_macro -macro_name [lindex $partial_sums 0] -location [list $core_lx $regfile_y] -orientation MY -exact

foreach name [concat $row_memories $partial_sums] {
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "MACRO %-40s %-4s %8.2f %8.2f" $name [$inst getOrient] \
        [expr {double([$box xMin]) / $units}] [expr {double([$box yMin]) / $units}]]
}

write_db $build/3_macros.odb
