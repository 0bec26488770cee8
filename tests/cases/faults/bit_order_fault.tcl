# A known-bad pin order for the floorplan check: two neighbouring bits of the reference
# data change places.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set top [expr {double([[$block getDieArea] yMax]) / $units}]
foreach bit {3 4} {
    set box [lindex [[lindex [[$block findBTerm "ref_tdata\[$bit\]"] getBPins] 0] getBoxes] 0]
    set x($bit) [expr {double([$box xMin] + [$box xMax]) / 2 / $units}]
}
place_pin -pin_name {ref_tdata[3]} -layer M5 -location [list $x(4) $top] -force_to_die_boundary
place_pin -pin_name {ref_tdata[4]} -layer M5 -location [list $x(3) $top] -force_to_die_boundary
