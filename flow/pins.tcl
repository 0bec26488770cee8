source flow/settings.tcl

read_db $build/3_macros.odb
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $units}]
set die_height [expr {double([$die yMax]) / $units}]
set core [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $units}]
set core_width [expr {double([$core dx]) / $units}]

# PORTS BY INTERFACE
proc ports_named {pattern} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            lappend names [$bterm getName]
        }
    }
    return $names
}

# Horizontal extent of a unit's memories, for the pins that serve it.
proc unit_span {unit} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set low {}
    set high {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $unit.* [$inst getName]]} {
            set box [$inst getBBox]
            lappend low [expr {double([$box xMin]) / $units}]
            lappend high [expr {double([$box xMax]) / $units}]
        }
    }
    return [list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]]
}

# CLOCKS, RESETS AND SCAN ENABLE
# The core clock enters at the middle of the south edge, where its trunk starts. The
# control clock and the resets stand beside it.
set middle [expr {round($die_width / 2 / $site_width) * $site_width}]
set beside [list clk_core 0 rst_core_n -1 clk_ctrl 1 scan_en -2 rst_ctrl_n 2]
foreach {port step} $beside {
    place_pin -pin_name $port -layer $pin_layer_vertical \
        -location [list [expr {$middle + $step * $clock_pin_gap}] 0] -force_to_die_boundary
}

if {[info exists pin_source]} {
    source flow/pins_release.tcl
} elseif {$pin_order eq "bits"} {
    source flow/pins_ordered.tcl
} else {
    # SCAN PORTS
    # Core chains are stitched in strips of equal register count across the core, so each
    # strip's ports stand at its middle. The control chain's ports stand beside the
    # configuration pins.
    set core_chains [expr {[llength [lsearch -all $scan_chain_clocks clk_core]]}]
    for {set chain 0} {$chain < $core_chains} {incr chain} {
        set strip_middle [expr {$core_lx + ($chain + 0.5) * $core_width / $core_chains}]
        place_pin -pin_name scan_in\[$chain\] -layer $pin_layer_vertical \
            -location [list [expr {$strip_middle - 3 * $clock_pin_gap / 2}] 0] -force_to_die_boundary
        place_pin -pin_name scan_out\[$chain\] -layer $pin_layer_vertical \
            -location [list [expr {$strip_middle + 3 * $clock_pin_gap / 2}] 0] -force_to_die_boundary
    }
    set config_low [expr {$middle + 4 * $clock_pin_gap}]
    set config_high [expr {$config_low + 40.0}]
    place_pin -pin_name scan_in\[7\] -layer $pin_layer_vertical -location [list [expr {$config_high + 1.08}] 0] -force_to_die_boundary
    place_pin -pin_name scan_out\[7\] -layer $pin_layer_vertical -location [list [expr {$config_high + 2.16}] 0] -force_to_die_boundary

    # STREAMS AND CONFIGURATION
    # Reference lines enter over the ring, and decimated lines leave over the current buffer
    # beside the decimator.
    lassign [unit_span u_ref_ring] ring_low ring_high
    lassign [unit_span u_cur_buf] buffer_low buffer_high
    set_io_pin_constraint -pin_names [ports_named pix_*] -region left:*
    set_io_pin_constraint -pin_names [ports_named ref_*] -region top:[expr {$ring_low + 1}]-[expr {$ring_high - 1}]
    set_io_pin_constraint -pin_names [ports_named dec_*] -region top:[expr {$buffer_low + 1}]-[expr {$buffer_high - 1}]
    set_io_pin_constraint -pin_names [ports_named rec_*] -region right:*
    set_io_pin_constraint -pin_names [ports_named cfg_*] -region bottom:$config_low-$config_high

    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 5
}

write_db $build/4_pins.odb
