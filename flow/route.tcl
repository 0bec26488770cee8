source flow/settings.tcl

# LIBRARIES AT SS AND FF
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $build/8_cts.odb
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_thread_count $::env(THREADS)
file mkdir $build/reports

# GLOBAL ROUTE
foreach {layers share} $route_adjustments {
    set_global_routing_layer_adjustment $layers $share
}
global_route -congestion_report_file $build/reports/9_congestion.rpt -verbose

# TIMING ON GLOBAL ROUTES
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
}
estimate_parasitics -global_routing
foreach corner {slow fast} {
    foreach clock {clk_core clk_ctrl} {
        report_clock $clock max $corner
        report_clock $clock min $corner
    }
}

# ANTENNAS
# The kit's technology LEF carries no antenna rules, so the check is expected to be empty.
set antennas [check_antennas]
puts "ROUTE antenna violations on global routes: $antennas"

# FILL
# The kit has no metal fill rules, so fill is decap and filler cells in every gap of the
# rows. They go in ahead of the router, which then keeps its wires clear of their metal.
filler_placement $filler_cells
global_connect
check_placement

# DETAILED ROUTE
detailed_route -output_drc $build/reports/9_route_drc.rpt -verbose 1

write_db $build/9_route.odb
write_def $build/9_route.def

# PARASITICS
# Extraction drops the router's patches from the database, so it comes after the
# database is written. The next stage times from this file.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/9_route.spef
