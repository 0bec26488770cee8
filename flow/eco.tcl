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

# MEMORY INPUTS
# Where a setting gives the memories' inputs a hold margin of their own, their clock pins
# take it on their hold uncertainty, which replaces the clock's there.
set memory_clock_pins {}
if {[info exists memory_hold_margin]} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *clk [[$iterm getMTerm] getName]]} {
                    lappend memory_clock_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
                }
            }
        }
    }
    set memory_inputs [get_pins -of_objects [get_cells -of_objects $memory_clock_pins] -filter "direction == input"]
}

# PARASITICS OF THE ROUTED DESIGN
read_spef $build/9_route.spef

# REPAIR ROUNDS
# Only what still fails is repaired: the fill comes out, the changed nets are routed
# again and the fill goes back. Without a miss the routed design passes unchanged. A
# later round, where a setting allows one, starts from the extraction of the last.
set rounds [expr {[info exists eco_rounds] ? $eco_rounds : 1}]
set repaired 0
for {set round 1} {$round <= $rounds} {incr round} {
    if {$round > 1} {
        extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    }
    set misses [report_timing_state]

    # Sign-off's extraction reads some clock nets a few ps slower at FF than this one, so
    # ends that meet hold by less than the margin count as misses too.
    set narrow [llength [find_timing_paths -path_delay min -group_path_count 100000 -slack_max $eco_hold_margin]]
    puts "ECO $narrow ends within $eco_hold_margin ps of a hold miss"
    incr misses $narrow
    if {[llength $memory_clock_pins]} {
        set narrow [llength [find_timing_paths -path_delay min -to $memory_inputs -group_path_count 100000 -slack_max $memory_hold_margin]]
        puts "ECO $narrow memory inputs within $memory_hold_margin ps of a hold miss"
        incr misses $narrow
    }

    # Where a setting gives the routed target of the core clock's mean arrival at the port
    # registers, the first round gives the delay buffer that the tree step put at the core
    # root the size, of those the setting lists, whose mean comes nearest the target.
    set trim ""
    if {$round == 1 && [info exists port_mean_routed_target]} {
        source flow/clock_balance.tcl
        set port_net [[[ord::get_db_block] findBTerm clk_core] getNet]
        set root_load [[lindex [$port_net getITerms] 0] getInst]
        if {![string match clkdelay_core* [$root_load getName]]} {
            error "clk_core drives [$root_load getName], not a delay buffer that the tree step added"
        }
        set original [[$root_load getMaster] getName]
        set best $original
        set best_mean [port_mean_arrival]
        set start_mean $best_mean
        foreach cell $root_trim_cells {
            $root_load swapMaster [[ord::get_db] findMaster $cell]
            set mean [port_mean_arrival]
            if {abs($mean - $port_mean_routed_target) < abs($best_mean - $port_mean_routed_target)} {
                set best $cell
                set best_mean $mean
            }
        }
        $root_load swapMaster [[ord::get_db] findMaster $original]
        puts [format "ECO port registers' mean arrival %.1f ps with %s at the root, %.1f ps with %s, target %.1f ps" \
            $start_mean $original $best_mean $best $port_mean_routed_target]
        if {$best ne $original} {
            set trim $best
            incr misses
        }
    }
    if {!$misses} {
        break
    }
    puts "ECO round $round"

    remove_fillers
    global_route -start_incremental
    if {$trim ne ""} {
        $root_load swapMaster [[ord::get_db] findMaster $trim]
    }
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
    if {[llength $memory_clock_pins]} {
        set_clock_uncertainty -hold [expr {$hold_uncertainty + $memory_hold_margin}] $memory_clock_pins
    }
    repair_timing -hold -hold_margin -0.01
    if {[llength $memory_clock_pins]} {
        unset_clock_uncertainty -hold $memory_clock_pins
    }
    read_sdc $sdc_file
    detailed_placement
    global_route -end_incremental
    filler_placement $filler_cells
    global_connect
    detailed_route -output_drc $build/reports/10_eco_drc.rpt -verbose 1
    check_placement
    incr repaired
}
if {!$repaired} {
    puts "ECO nothing to repair"
}
write_db $build/10_eco.odb
write_def $build/10_eco.def

# TIMING AFTER THE ROUNDS
if {$repaired} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    report_timing_state
    if {[info exists port_mean_routed_target]} {
        puts [format "ECO port registers' mean arrival %.1f ps after the rounds" [port_mean_arrival]]
    }
}
