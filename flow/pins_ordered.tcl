# ORDERED PINS
# Sourced by the pin stage where pin_order is bits. Each interface is one group of pins in
# a row along its edge: its handshake signals first, then each bus in bit order, bit 0 at
# the west or south end. Where a group stands follows the data flow: reference lines over
# the ring's memories, decimated lines over the current buffer's, pixels on the west edge
# beside the pixel input above the partial-sum memory, records on the east edge beside
# the decision logic, configuration on the south edge beside the clocks. The scan ports
# stand at their chains' strips, moved out of the groups where they would fall inside one.

set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set core_ly [expr {double([$core yMin]) / $units}]

# Track positions of a layer, in um, across the axis the pins are spread along.
proc track_positions {layer axis} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
    set positions [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
    return [lmap position [lsort -integer -unique $positions] {expr {double($position) / $units}}]
}

proc nearest_track {tracks value} {
    set best [lindex $tracks 0]
    foreach track $tracks {
        if {abs($track - $value) < abs($best - $value)} {
            set best $track
        }
    }
    return $best
}

proc track_pitch {tracks} {
    expr {[lindex $tracks 1] - [lindex $tracks 0]}
}

# The interface's pins in order: its single-bit signals as named, then each bus from bit 0.
proc interface_order {singles buses} {
    set order {}
    foreach name $singles {
        if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
            error "no port $name"
        }
        lappend order $name
    }
    foreach bus $buses {
        set bits [lsort -integer [lmap name [ports_named "$bus\\\[*\\\]"] {
            regsub {.*\[([0-9]+)\]$} $name {\1}
        }]]
        if {[llength $bits] == 0 || [lindex $bits end] != [llength $bits] - 1} {
            error "bus $bus has bits $bits"
        }
        foreach bit $bits {
            lappend order "$bus\[$bit\]"
        }
    }
    return $order
}

# Place names in a row on one edge, centred on middle at a pitch of whole tracks, and
# return the span they take.
proc place_group {names edge middle steps} {
    global pin_layer_vertical pin_layer_horizontal die_width die_height
    if {$edge in {north south}} {
        set layer $pin_layer_vertical
        set tracks [track_positions $layer x]
    } else {
        set layer $pin_layer_horizontal
        set tracks [track_positions $layer y]
    }
    set pitch [expr {$steps * [track_pitch $tracks]}]
    set first [nearest_track $tracks [expr {$middle - $pitch * ([llength $names] - 1) / 2.0}]]
    set position $first
    foreach name $names {
        switch $edge {
            north { set location [list $position $die_height] }
            south { set location [list $position 0] }
            west  { set location [list 0 $position] }
            east  { set location [list $die_width $position] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $pitch}]
    }
    return [list $first [expr {$position - $pitch}]]
}

# A single pin at the track nearest its wish, moved out of any reserved span.
proc place_single {name edge wish reserved} {
    global pin_layer_vertical pin_layer_horizontal die_width die_height
    set keep 0.5
    foreach span $reserved {
        lassign $span low high
        if {$wish > $low - $keep && $wish < $high + $keep} {
            set wish [expr {$wish - ($low - $keep) < ($high + $keep) - $wish ? $low - 2 * $keep : $high + 2 * $keep}]
        }
    }
    set tracks [track_positions $pin_layer_vertical x]
    set position [nearest_track $tracks $wish]
    place_pin -pin_name $name -layer $pin_layer_vertical -location [list $position 0] -force_to_die_boundary
    return $position
}

# WHERE THE LOGIC IS
set row_bottom $die_height
set regfile_top $core_ly
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        set row_bottom [expr {min($row_bottom, double([$box yMin]) / $units)}]
    } else {
        set regfile_top [expr {max($regfile_top, double([$box yMax]) / $units)}]
    }
}
lassign [unit_span u_ref_ring] ring_low ring_high
lassign [unit_span u_cur_buf] buffer_low buffer_high

# NORTH: REFERENCE IN OVER THE RING, DECIMATED LINES OUT OVER THE CURRENT BUFFER
set ref_pins [interface_order {ref_tvalid ref_tready ref_tlast} {ref_tuser ref_tdata}]
set dec_pins [interface_order {dec_tvalid dec_tready dec_tlast} {dec_tuser dec_tdata}]
place_group $ref_pins north [expr {($ring_low + $ring_high) / 2}] 8
place_group $dec_pins north [expr {($buffer_low + $buffer_high) / 2}] 8

# WEST: PIXELS BETWEEN THE PARTIAL-SUM MEMORY AND THE MEMORY ROW
set pix_pins [interface_order {pix_tvalid pix_tready pix_tuser pix_tlast} {pix_tdata}]
place_group $pix_pins west [expr {($regfile_top + $row_bottom) / 2}] 5

# EAST: RECORDS BESIDE THE LOGIC UNDER THE ROW
set rec_pins [interface_order {rec_tvalid rec_tready rec_tlast} {rec_tdata}]
place_group $rec_pins east [expr {($core_ly + $row_bottom) / 2}] 8

# SOUTH: CONFIGURATION EAST OF THE CLOCKS, CHANNEL BY CHANNEL
set cfg_pins [concat \
    [interface_order {cfg_awvalid cfg_awready} {cfg_awaddr}] \
    [interface_order {cfg_wvalid cfg_wready} {cfg_wstrb cfg_wdata}] \
    [interface_order {cfg_bvalid cfg_bready} {cfg_bresp}] \
    [interface_order {cfg_arvalid cfg_arready} {cfg_araddr}] \
    [interface_order {cfg_rvalid cfg_rready} {cfg_rresp cfg_rdata}] \
    [interface_order {cfg_irq} {}]]
set cfg_pitch [expr {4 * [track_pitch [track_positions $pin_layer_vertical x]]}]
set config_low [expr {$middle + 4 * $clock_pin_gap}]
set cfg_span [place_group $cfg_pins south [expr {$config_low + $cfg_pitch * ([llength $cfg_pins] - 1) / 2.0}] 4]

# Every port of the design must now have its pin or be one of the scan ports below.
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0 && ![string match scan_* $name]} {
        error "port $name has no pin"
    }
}

# SOUTH: SCAN PORTS
# Core chains are stitched in strips of equal register count across the core, so each
# strip's ports stand at its middle, outside the clock and configuration groups. The
# control chain's ports stand just east of the configuration pins.
set clock_span [list [expr {$middle - 2 * $clock_pin_gap}] [expr {$middle + 2 * $clock_pin_gap}]]
set reserved [list $clock_span $cfg_span]
set core_chains [expr {[llength [lsearch -all $scan_chain_clocks clk_core]]}]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set strip_middle [expr {$core_lx + ($chain + 0.5) * $core_width / $core_chains}]
    place_single scan_in\[$chain\] south [expr {$strip_middle - 3 * $clock_pin_gap / 2}] $reserved
    place_single scan_out\[$chain\] south [expr {$strip_middle + 3 * $clock_pin_gap / 2}] $reserved
}
set config_high [lindex $cfg_span 1]
place_pin -pin_name scan_in\[7\] -layer $pin_layer_vertical -location [list [expr {$config_high + 1.08}] 0] -force_to_die_boundary
place_pin -pin_name scan_out\[7\] -layer $pin_layer_vertical -location [list [expr {$config_high + 2.16}] 0] -force_to_die_boundary
