source flow/settings.tcl

# LIBRARIES AT SS AND FF
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $build/9_route.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_dont_use {DFF* DHL* DLL* ICG* SDFL* *x1p*_ASAP7* *xp*_ASAP7*}
unset_dont_use $hold_cells
set_thread_count $::env(THREADS)

proc report_clock {clock check corner} {
    set worst [get_property [find_timing_paths -path_group $clock -path_delay $check -corner $corner] slack]
    set failing [find_timing_paths -path_group $clock -path_delay $check -corner $corner \
        -group_path_count 1000000 -slack_max 0.0]
    set total 0.0
    foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
    }
    puts [format "TIMING %s %s %s: worst %.1f ps, total negative %.1f ps, %d failing ends" \
        $clock $check $corner $worst $total [llength $failing]]
    return [llength $failing]
}

proc report_timing_state {} {
    set failing 0
    foreach corner {slow fast} {
        foreach clock {clk_core clk_ctrl} {
            incr failing [report_clock $clock max $corner]
            incr failing [report_clock $clock min $corner]
        }
    }
    set limits [sta::max_slew_violation_count]
    incr limits [sta::max_capacitance_violation_count]
    puts "ECO $failing failing ends, $limits slew and capacitance misses"
    return [expr {$failing + $limits}]
}

# PARASITICS OF THE ROUTED DESIGN
read_spef $build/9_route.spef
set misses [report_timing_state]

# Sign-off's extraction reads some clock nets a few ps slower at FF than this one, so
# ends that meet hold by less than the margin count as misses too.
set narrow [llength [find_timing_paths -path_delay min -group_path_count 100000 -slack_max $eco_hold_margin]]
puts "ECO $narrow ends within $eco_hold_margin ps of a hold miss"
incr misses $narrow

# REPAIR ROUND
# Only what still fails is repaired: the fill comes out, the changed nets are routed
# again and the fill goes back. Without a miss the routed design passes unchanged.
if {$misses} {
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin 0


    # With a margin of zero or more the repair also pads every end that meets hold
    # narrowly, over a thousand cells. The margin is carried by the hold uncertainty
    # instead, so that only the ends within it get cells, and the constraints are read
    # again after.
    set_clock_uncertainty -hold [expr {$hold_uncertainty + $eco_hold_margin}] [get_clocks {clk_core clk_ctrl}]
    set crossing [expr {$crossing_hold_uncertainty + $eco_hold_margin}]
    set_clock_uncertainty -from clk_core -to clk_ctrl -hold $crossing
    set_clock_uncertainty -from clk_ctrl -to clk_core -hold $crossing
    repair_timing -hold -hold_margin -0.01
    read_sdc $sdc_file
    detailed_placement
    global_route -end_incremental
    filler_placement $filler_cells
    global_connect
    detailed_route -output_drc $build/reports/10_eco_drc.rpt -verbose 1
    check_placement
} else {
    puts "ECO nothing to repair"
}
write_db $build/10_eco.odb
write_def $build/10_eco.def

# TIMING AFTER THE ROUND
if {$misses} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    report_timing_state
}
