source flow/settings.tcl

# LIBRARIES AT SS AND FF
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_sdc $sdc_file
# The specification's transition limits, as the release database's repair met them.
source scripts/transition_limits.tcl
set transition_limits [read_transition_limits constraints/pau_transition.sdc]
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_dont_use {DFF* DHL* DLL* ICG* SDFL* *x1p*_ASAP7* *xp*_ASAP7*}
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set db [ord::get_db]
set gated_ports {
    rst_core_n {pix_tready ref_tready dec_tvalid rec_tvalid}
    rst_ctrl_n {cfg_awready cfg_wready cfg_bvalid cfg_arready cfg_rvalid cfg_irq}
}
set and_cell AND2x2_ASAP7_75t_L
set or_cell OR2x2_ASAP7_75t_L
set root_buffer BUFx4_ASAP7_75t_L
set root_inverter INVx3_ASAP7_75t_L
set chain_buffer BUFx4_ASAP7_75t_L
set chain_reach_um 60

# START STATE
# The routed database holds some cells and nets under dont_touch from its repairs. The
# ECO lifts it where it rewires and gives every flag back at the end.
set start_cells {}
set held_cells {}
set held_nets {}
foreach inst [$block getInsts] {
    if {![string match FILLER_* [$inst getName]]} {
        dict set start_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
    }
    if {[$inst isDoNotTouch]} {
        lappend held_cells $inst
    }
}
foreach net [$block getNets] {
    if {[$net isDoNotTouch]} {
        lappend held_nets $net
    }
}
puts "ECO start: [llength $held_cells] cells and [llength $held_nets] nets under dont_touch"
puts "ECO start: [dict size $start_cells] cells besides fill"

# ROWS AND FILL
# The new cells go only where fill stands, so that no other cell moves. Each row keeps
# its fill as a sorted list of spans, and a span that a new cell takes is removed.
set row_of_y {}
foreach row [$block getRows] {
    dict set row_of_y [lindex [$row getOrigin] 1] [$row getOrient]
}
set fill_rows {}
foreach inst [$block getInsts] {
    if {![string match FILLER_* [$inst getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    dict lappend fill_rows $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] [$inst getName]]
}
dict for {y spans} $fill_rows {
    dict set fill_rows $y [lsort -integer -index 0 $spans]
}

# The nearest place to (x, y) where a cell of this width lies wholly on fill, in the
# rows within reach; a place is site-aligned and covered by touching fill spans only.
proc find_fill_site {width x y reach} {
    global fill_rows site_width_dbu row_height_dbu
    set best {}
    set best_cost {}
    dict for {row_y spans} $fill_rows {
        if {abs($row_y - $y) > $reach} {
            continue
        }
        set run_start {}
        set run_end {}
        foreach span [concat $spans [list {-1 -1 {}}]] {
            lassign $span start end
            if {$run_end ne {} && $start == $run_end} {
                set run_end $end
                continue
            }
            if {$run_end ne {} && $run_end - $run_start >= $width} {
                set place [expr {max($run_start, min($x - $width / 2, $run_end - $width))}]
                set place [expr {$run_start + (($place - $run_start) / $site_width_dbu) * $site_width_dbu}]
                set cost [expr {abs($place + $width / 2 - $x) + abs($row_y - $y)}]
                if {$best_cost eq {} || $cost < $best_cost} {
                    set best [list $place $row_y]
                    set best_cost $cost
                }
            }
            set run_start $start
            set run_end $end
        }
    }
    return $best
}

# Takes out the fill under [x, x + width) in the row at y and puts the cell there.
proc place_on_fill {inst x y} {
    global fill_rows row_of_y block
    set width [[$inst getMaster] getWidth]
    set kept {}
    foreach span [dict get $fill_rows $y] {
        lassign $span start end name
        if {$end > $x && $start < $x + $width} {
            odb::dbInst_destroy [$block findInst $name]
        } else {
            lappend kept $span
        }
    }
    dict set fill_rows $y $kept
    $inst setOrient [dict get $row_of_y $y]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

proc place_near {inst x y} {
    global row_height_dbu
    set width [[$inst getMaster] getWidth]
    set site [find_fill_site $width $x $y [expr {4 * $row_height_dbu}]]
    if {$site eq {}} {
        set site [find_fill_site $width $x $y [expr {40 * $row_height_dbu}]]
    }
    if {$site eq {}} {
        error "no fill wide enough for [$inst getName] near $x $y"
    }
    place_on_fill $inst {*}$site
    puts [format "ECO placed %s (%s) at %.3f %.3f, %.2f um from its target" [$inst getName] \
        [[$inst getMaster] getName] [expr {[lindex $site 0] / 1000.0}] [expr {[lindex $site 1] / 1000.0}] \
        [expr {(abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y)) / 1000.0}]]
}

set site_width_dbu [expr {round($site_width * 1000)}]
set row_height_dbu [expr {round($row_height * 1000)}]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "net [$net getName] has no driver"
}

proc input_of {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1} {
        error "[$inst getName] has [llength $inputs] inputs, not one"
    }
    return [lindex $inputs 0]
}

global_route -start_incremental

# RESET ROOTS
# Each reset pin's input buffer feeds a buffer and an inverter of its own beside it, apart
# from the synchronizer's input. The gates of the outputs take the pin's level or its
# complement, as the polarity of their port buffer needs.
set touched_nets {}
set new_cells {}
foreach {pin ports} $gated_ports {
    set pin_net [[$block findBTerm $pin] getNet]
    set input_buffer {}
    foreach iterm [$pin_net getITerms] {
        if {[$iterm isInputSignal]} {
            set input_buffer [$iterm getInst]
        }
    }
    foreach iterm [$input_buffer getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffered_net [$iterm getNet]
        }
    }
    lappend touched_nets $buffered_net
    $input_buffer setDoNotTouch 0
    $buffered_net setDoNotTouch 0
    lassign [$input_buffer getLocation] x y
    set domain [string range $pin 4 end-2]

    foreach {kind master cell_name net_name} [list level $root_buffer buffer rst_${domain}_n \
                                                   complement $root_inverter inverter rst_${domain}] {
        set cell [odb::dbInst_create $block [$db findMaster $master] eco_rst_${domain}_$cell_name]
        set net [odb::dbNet_create $block eco_$net_name]
        $net setSigType SIGNAL
        [input_of $cell] connect $buffered_net
        foreach iterm [$cell getITerms] {
            if {[$iterm isOutputSignal]} {
                $iterm connect $net
            }
        }
        place_near $cell $x $y
        dict set reset_nets $pin $kind $net
        lappend new_cells $cell
    }
}

# OUTPUT GATES
# A gate goes in front of each port's buffer. Behind a buffer it is an AND with the pin's
# level, behind an inverter an OR with its complement, so the port is low while the pin is.
foreach {pin ports} $gated_ports {
    foreach port $ports {
        set port_net [[$block findBTerm $port] getNet]
        set port_buffer [[driver_of $port_net] getInst]
        set buffer_input [input_of $port_buffer]
        set register_net [$buffer_input getNet]
        set function [[$port_buffer getMaster] getName]
        if {[string match BUF* $function] || [string match HB* $function]} {
            set gate_master $and_cell
            set reset_net [dict get $reset_nets $pin level]
        } elseif {[string match INV* $function]} {
            set gate_master $or_cell
            set reset_net [dict get $reset_nets $pin complement]
        } else {
            error "$port is driven by $function, neither a buffer nor an inverter"
        }
        set gate [odb::dbInst_create $block [$db findMaster $gate_master] eco_gate_$port]
        set gated_net [odb::dbNet_create $block eco_gated_$port]
        $gated_net setSigType SIGNAL
        $port_buffer setDoNotTouch 0
        $register_net setDoNotTouch 0
        $buffer_input disconnect
        $buffer_input connect $gated_net
        [$gate findITerm A] connect $register_net
        [$gate findITerm B] connect $reset_net
        [$gate findITerm Y] connect $gated_net
        lassign [$port_buffer getLocation] x y
        place_near $gate $x $y
        lappend touched_nets $register_net
        lappend new_cells $gate
        puts "ECO gate $port: [$port_buffer getName] ($function) now reads eco_gate_$port ($gate_master) on [$register_net getName] and [$reset_net getName]"
    }
}

# BUFFER CHAINS OF THE RESET NETS
# A gate further from its reset root than one chain reach gets a chain of buffers of its
# own: one beside the root and one at each further reach along the path that runs first
# along the root's row and then north or south at the gate's x, since the channels between
# the macros run north to south. No stage then drives more than one reach of wire, however
# far the gate lies.
set chain_reach [expr {round($chain_reach_um * 1000)}]
foreach pin [dict keys $reset_nets] {
    foreach kind {level complement} {
        set net [dict get $reset_nets $pin $kind]
        lassign [[[driver_of $net] getInst] getLocation] root_x root_y
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set gate [$iterm getInst]
            set port [string range [$gate getName] [string length eco_gate_] end]
            lassign [$gate getLocation] gate_x gate_y
            set run_x [expr {abs($gate_x - $root_x)}]
            set length [expr {$run_x + abs($gate_y - $root_y)}]
            set stages [expr {($length + $chain_reach - 1) / $chain_reach}]
            if {$stages < 2} {
                continue
            }
            set step_x [expr {$gate_x >= $root_x ? 1 : -1}]
            set step_y [expr {$gate_y >= $root_y ? 1 : -1}]
            $iterm disconnect
            set previous $net
            for {set stage 0} {$stage < $stages} {incr stage} {
                set along [expr {$length * $stage / $stages}]
                if {$along <= $run_x} {
                    set x [expr {$root_x + $step_x * $along}]
                    set y $root_y
                } else {
                    set x $gate_x
                    set y [expr {$root_y + $step_y * ($along - $run_x)}]
                }
                set buffer [odb::dbInst_create $block [$db findMaster $chain_buffer] eco_chain_${port}_$stage]
                set chain_net [odb::dbNet_create $block eco_chained_${port}_$stage]
                $chain_net setSigType SIGNAL
                [input_of $buffer] connect $previous
                foreach output [$buffer getITerms] {
                    if {[$output isOutputSignal]} {
                        $output connect $chain_net
                    }
                }
                place_near $buffer $x $y
                lappend new_cells $buffer
                set previous $chain_net
            }
            $iterm connect $previous
            puts [format "ECO chain %s: %d buffers over %.1f um from [$net getName]" $port $stages [expr {$length / 1000.0}]]
        }
    }
}

# REPAIR OF THE RESET NETS
# Every other cell and net is held, so the repair can only buffer the new reset nets and
# chains; with the chains in place it is expected to find nothing left to do.
# The repair legalizes what it inserts and would shift neighbours to make room, so every
# placed cell is locked while it runs, and the fill finder places its buffers after.
set start_status {}
foreach inst [$block getInsts] {
    dict set start_status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
estimate_parasitics -placement
set_dont_touch [get_cells *]
set_dont_touch [get_nets *]
foreach pin [dict keys $reset_nets] {
    foreach kind {level complement} {
        unset_dont_touch [get_nets [[dict get $reset_nets $pin $kind] getName]]
    }
}
set chain_nets [get_nets -quiet eco_chained_*]
if {[llength $chain_nets]} {
    unset_dont_touch $chain_nets
}
# The reset nets are repaired from placement estimates, and their routes come out longer:
# the repair aims 30% under the transition limit.
repair_design -slew_margin 30
unset_dont_touch [get_nets *]
unset_dont_touch [get_cells *]
foreach inst $held_cells {
    $inst setDoNotTouch 1
}
foreach net $held_nets {
    $net setDoNotTouch 1
}

# The repair's buffers lie where it put them: each goes to the nearest fill.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_cells $name] || [string match FILLER_* $name] || [lsearch -exact $new_cells $inst] >= 0} {
        continue
    }
    lassign [$inst getLocation] x y
    place_near $inst $x $y
    lappend new_cells $inst
}

dict for {name status} $start_status {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && $inst ne ""} {
        $inst setPlacementStatus $status
    }
}

# FILL AND ROUTES
# The gaps left beside the new cells get fill of their own names.
filler_placement -prefix FILLER_ECO_ $filler_cells
foreach net [lsort -unique $touched_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL" && $wire ne ""} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
global_connect
file mkdir $build/reports
detailed_route -output_drc $build/reports/reset_eco_drc.rpt -verbose 1
check_placement

# CHANGES
set moved 0
set removed 0
set resized 0
dict for {name start} $start_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || $inst eq ""} {
        incr removed
        continue
    }
    lassign $start location master
    if {[$inst getLocation] ne $location} {
        puts "ECO moved $name from $location to [$inst getLocation]"
        incr moved
    }
    if {[[$inst getMaster] getName] ne $master} {
        puts "ECO resized $name from $master to [[$inst getMaster] getName]"
        incr resized
    }
}
set added [expr {[llength $new_cells]}]
puts "ECO $added cells added, $moved moved, $removed removed, $resized resized, fill aside"
if {$moved || $removed || $resized} {
    error "the ECO changed cells of the release layout"
}

write_db $build/10_eco.odb
write_def $build/10_eco.def

# TIMING AFTER THE ECO
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
foreach corner {slow fast} {
    foreach clock {clk_core clk_ctrl} {
        foreach check {max min} {
            set path [find_timing_paths -path_group $clock -path_delay $check -corner $corner]
            puts [format "ECO timing %s %s %s: worst %.1f ps" $clock $check $corner [get_property $path slack]]
        }
    }
}
puts "ECO [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance misses"

# Pin to port: the ten falls, bounded by the constraints to one period of each clock.
foreach {pin ports} $gated_ports {
    foreach port $ports {
        foreach corner {slow fast} {
            set path [find_timing_paths -from [get_ports $pin] -to [get_ports $port] -path_delay max -corner $corner]
            puts [format "ECO fall %s to %s at %s: arrival %.1f ps, slack %.1f ps" $pin $port $corner \
                [get_property $path arrival] [get_property $path slack]]
        }
    }
}

# The transition at each gate's reset pin, worst over both corners.
foreach pin [get_pins eco_gate_*/B] {
    puts [format "ECO transition at %s: %.1f ps" [get_full_name $pin] [get_property $pin slew_max]]
}
