# A known-bad floorplan for the floorplan check: one ring memory is turned so that its
# read data leave at the north end, and the luma valid pin is moved to the east edge.
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match u_ref_ring.* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setLocationOrient MX
        break
    }
}
set east [expr {double([[$block getDieArea] xMax]) / [$block getDbUnitsPerMicron]}]
place_pin -pin_name pix_tvalid -layer M4 -location [list $east 20.0] -force_to_die_boundary
