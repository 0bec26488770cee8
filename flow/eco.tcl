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

# TRANSITION LIMITS
# The specification's limits bind the routed database's repair and every stage after it.
# The stages before it keep the released layouts as they were built.
source scripts/transition_limits.tcl
set transition_sdc constraints/pau_transition.sdc
set transition_limits [read_transition_limits $transition_sdc]
# Data nets are repaired to 25% under the limit, for the spread between this extraction
# and sign-off's: over the nets of pau_compact's first repaired layout, sign-off's total
# capacitance was 0.92 of this one's at the median and 1.07 at the 99th percentile, but
# 1.32 on one 42 um net, whose 128 ps here read 163 ps in sign-off.
set transition_margin_pct 25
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

# Data pins over the limit less the margin count as misses too, so that a round repairs
# what the last one's routes left there. The clock limits are the tree's and stay whole.
proc set_data_limits {scale} {
    set_max_transition [expr {[dict get $::transition_limits design] * $scale}] [current_design]
    dict for {clock figure} [dict get $::transition_limits data_path] {
        set_max_transition [expr {$figure * $scale}] -data_path [get_clocks $clock]
    }
}
proc data_pins_within_margin {} {
    set before [sta::max_slew_violation_count]
    set_data_limits [expr {(100 - $::transition_margin_pct) / 100.0}]
    set count [expr {[sta::max_slew_violation_count] - $before}]
    set_data_limits 1.0
    return $count
}

# Setup ends within the setting's margin count as misses too, for a layout whose sign-off
# extraction reads setup below this one's.
proc setup_ends_within_margin {} {
    if {$::eco_setup_margin <= 0} {
        return 0
    }
    set count 0
    foreach clock {clk_core clk_ctrl} {
        incr count [llength [find_timing_paths -path_group $clock -path_delay max -corner slow \
            -group_path_count 1000000 -slack_max $::eco_setup_margin]]
    }
    puts "ECO $count ends within $::eco_setup_margin ps of a setup miss"
    return $count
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
    set margin [data_pins_within_margin]
    puts "ECO $failing failing ends, $limits slew and capacitance misses, $margin pins within the data margin"
    return [expr {$failing + $limits + $margin + [setup_ends_within_margin]}]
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

# CLOCK PORT NETS
# The net from each clock port to its first buffer takes its slew from the chip's driver,
# which the constraints model. Where a pin of that net misses the clock limit, the first
# buffer goes to the row nearest the pin, so that the chip's driver sees only the pin's
# load and the buffer drives the wire. A first buffer that drives the trunk's fan-out
# (more than one load) keeps its place, since from the pin its longer trunk would miss
# instead: a port buffer of the smallest input load then goes to the pin in front of it.
# The changed nets are routed again and the rounds below start from a fresh extraction.
set port_clock_buffer BUFx4_ASAP7_75t_L
proc port_net_slew {clock} {
    set worst 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $clock]]] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}
proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    error "[$inst getName] has no output"
}
set port_changes {}
set port_spots {}
foreach clock {clk_core clk_ctrl} {
    set limit [dict get $transition_limits clock_path $clock]
    set slew [port_net_slew $clock]
    set block [ord::get_db_block]
    set bterm [$block findBTerm $clock]
    set port_net [$bterm getNet]
    set loads [$port_net getITerms]
    set pin_box [$bterm getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    set nearest ""
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        set distance [expr {abs(([$row_box yMin] + [$row_box yMax]) / 2 - $pin_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $row
            set nearest_distance $distance
        }
    }
    dict set port_spots $clock [list $nearest $pin_x]
    if {$slew <= $limit} {
        puts [format "ECO clock port %s: %.1f ps on its net, limit %s ps, first buffer stays" $clock $slew $limit]
        continue
    }
    if {[llength $loads] != 1} {
        error "$clock drives [llength $loads] cell pins, not one first buffer"
    }
    set buffer [[lindex $loads 0] getInst]
    set fanout 0
    foreach iterm [[output_net $buffer] getITerms] {
        if {[$iterm isInputSignal]} {
            incr fanout
        }
    }
    if {$fanout > 1} {
        set master [[ord::get_db] findMaster $port_clock_buffer]
        set kind "a port buffer $port_clock_buffer in front of first buffer [$buffer getName] ($fanout loads)"
    } else {
        set master [$buffer getMaster]
        set kind "first buffer [$buffer getName] ([$master getName], one load) moves from [$buffer getLocation]"
    }
    set site [[$nearest getSite] getWidth]
    set x [expr {(($pin_x - [$master getWidth] / 2 - [[$nearest getBBox] xMin]) / $site) * $site + [[$nearest getBBox] xMin]}]
    set y [[$nearest getBBox] yMin]
    puts [format "ECO clock port %s: %.1f ps on its net, limit %s ps: %s to %d %d" $clock $slew $limit $kind $x $y]
    dict set port_changes $clock [list $fanout $buffer $x $y [$nearest getOrient]]
}

# A port buffer in front of the core tree makes the whole core tree later by its delay,
# while the tree step matched the control tree's mean to the core's. The control tree
# then takes the same buffer at its own pin, so that the two stay matched (without it
# the release outline's control port registers came out 17.4 ps before release 1.0's
# mean at SS, run r32).
if {[dict exists $port_changes clk_core] && [lindex [dict get $port_changes clk_core] 0] > 1 &&
        ![dict exists $port_changes clk_ctrl]} {
    set block [ord::get_db_block]
    set loads [[[$block findBTerm clk_ctrl] getNet] getITerms]
    if {[llength $loads] != 1} {
        error "clk_ctrl drives [llength $loads] cell pins, not one first buffer"
    }
    lassign [dict get $port_spots clk_ctrl] nearest pin_x
    set master [[ord::get_db] findMaster $port_clock_buffer]
    set site [[$nearest getSite] getWidth]
    set x [expr {(($pin_x - [$master getWidth] / 2 - [[$nearest getBBox] xMin]) / $site) * $site + [[$nearest getBBox] xMin]}]
    set y [[$nearest getBBox] yMin]
    puts [format "ECO clock port clk_ctrl: a port buffer %s in front of its first buffer too, to %d %d" $port_clock_buffer $x $y]
    dict set port_changes clk_ctrl [list 2 [[lindex $loads 0] getInst] $x $y [$nearest getOrient]]
}
if {[dict size $port_changes]} {
    remove_fillers
    global_route -start_incremental
    set changed_nets {}
    dict for {clock change} $port_changes {
        lassign $change fanout buffer x y orient
        set block [ord::get_db_block]
        if {$fanout > 1} {
            set tag [string range $clock 4 end]
            set new [odb::dbInst_create $block [[ord::get_db] findMaster $port_clock_buffer] clkport_$tag]
            set net [odb::dbNet_create $block clkport_${tag}_out]
            $net setSigType CLOCK
            set input [lindex [[[$block findBTerm $clock] getNet] getITerms] 0]
            $input disconnect
            $input connect $net
            [$new findITerm A] connect [[$block findBTerm $clock] getNet]
            [$new findITerm Y] connect $net
            set buffer $new
        }
        $buffer setOrient $orient
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        foreach iterm [$buffer getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
                lappend changed_nets [$iterm getNet]
            }
        }
        dict set port_changes $clock [list $fanout $buffer $x $y $orient]
    }
    detailed_placement
    foreach net $changed_nets {
        set wire [$net getWire]
        if {$wire ne "NULL" && $wire ne ""} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    filler_placement $filler_cells
    global_connect
    detailed_route -output_drc $build/reports/10_eco_port_drc.rpt -verbose 1
    check_placement
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    dict for {clock change} $port_changes {
        lassign $change fanout buffer
        puts [format "ECO clock port %s: %.1f ps on its net with %s at %s" $clock [port_net_slew $clock] \
            [$buffer getName] [$buffer getLocation]]
    }
}

# PORT DRIVERS
# The tree step holds every port's buffer under dont_touch, so that timing repair keeps
# it. Where a port's net misses the data limit, less the margin, its driver is freed for
# the design repair alone, which sizes it up or buffers the wire; after it every cell at
# a port is held again.
set data_limit [tcl::mathfunc::min [dict get $transition_limits design] {*}[dict values [dict get $transition_limits data_path]]]
proc port_cells {bterm} {
    set cells {}
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND CLOCK} && [$bterm getName] ni {clk_core clk_ctrl}} {
        foreach iterm [$net getITerms] {
            lappend cells [$iterm getInst]
        }
    }
    return $cells
}
proc free_port_drivers {} {
    set target [expr {$::data_limit * (100 - $::transition_margin_pct) / 100.0}]
    set freed 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT" || [llength [port_cells $bterm]] == 0} {
            continue
        }
        set worst 0.0
        foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports [$bterm getName]]]] {
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
        set worst [expr {max($worst, [get_property [get_ports [$bterm getName]] slew_max])}]
        if {$worst > $target} {
            foreach inst [port_cells $bterm] {
                $inst setDoNotTouch 0
            }
            incr freed
        }
    }
    puts "ECO $freed output port drivers freed for the design repair"
}
proc hold_port_cells {} {
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach inst [port_cells $bterm] {
            if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                error "port [$bterm getName] reaches [$inst getName] ([[$inst getMaster] getName]), not a buffer"
            }
            $inst setDoNotTouch 1
        }
    }
}

# REPAIR ROUNDS
# Only what still fails is repaired: the fill comes out, the changed nets are routed
# again and the fill goes back. Without a miss the routed design passes unchanged. A
# later round, where a setting allows one, starts from the extraction of the last.
# The transition repair estimates the nets it buffers, so the rounds go on, each from a new
# extraction, while misses remain, up to three.
set rounds [expr {max([info exists eco_rounds] ? $eco_rounds : 1, 3)}]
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
    # root the size, of those the setting lists, whose mean comes nearest the target. A
    # size whose input load puts the clock port net over its limit is passed over.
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
        set port_limit [dict get $transition_limits clock_path clk_core]
        foreach cell $root_trim_cells {
            $root_load swapMaster [[ord::get_db] findMaster $cell]
            set mean [port_mean_arrival]
            if {[port_net_slew clk_core] > $port_limit} {
                continue
            }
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

    # Where a setting asks for it, the control clock's delay buffers at its root all take
    # the size that brings the control port registers' mean nearest the core's, with the
    # core's root size chosen above, since the chip balances both clocks' partners to
    # the release's means, which lie within 3 ps of each other.
    set control_trim ""
    if {$round == 1 && [info exists control_trim_cells]} {
        set control_buffers {}
        foreach inst [[ord::get_db_block] getInsts] {
            if {[string match clkdelay_ctrl* [$inst getName]]} {
                lappend control_buffers $inst
            }
        }
        if {![llength $control_buffers]} {
            error "clk_ctrl has no delay buffer that the tree step added"
        }
        if {$trim ne ""} {
            set original_root [[$root_load getMaster] getName]
            $root_load swapMaster [[ord::get_db] findMaster $trim]
        }
        set core_mean [port_mean_arrival clk_core]
        set original [[[lindex $control_buffers 0] getMaster] getName]
        set best $original
        set best_mean [port_mean_arrival clk_ctrl]
        set start_mean $best_mean
        set control_limit [dict get $transition_limits clock_path clk_ctrl]
        foreach cell $control_trim_cells {
            foreach inst $control_buffers {
                $inst swapMaster [[ord::get_db] findMaster $cell]
            }
            set mean [port_mean_arrival clk_ctrl]
            if {[port_net_slew clk_ctrl] > $control_limit} {
                continue
            }
            if {abs($mean - $core_mean) < abs($best_mean - $core_mean)} {
                set best $cell
                set best_mean $mean
            }
        }
        foreach inst $control_buffers {
            $inst swapMaster [[ord::get_db] findMaster $original]
        }
        if {$trim ne ""} {
            $root_load swapMaster [[ord::get_db] findMaster $original_root]
        }
        puts [format "ECO control port registers' mean arrival %.1f ps with %d %s, %.1f ps with %s, core %.1f ps" \
            $start_mean [llength $control_buffers] $original $best_mean $best $core_mean]
        if {$best ne $original} {
            set control_trim $best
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
    if {$control_trim ne ""} {
        foreach inst $control_buffers {
            $inst swapMaster [[ord::get_db] findMaster $control_trim]
        }
    }
    free_port_drivers
    repair_design -slew_margin $transition_margin_pct
    hold_port_cells
    repair_timing -setup -setup_margin $eco_setup_margin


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
    read_sdc $transition_sdc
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
