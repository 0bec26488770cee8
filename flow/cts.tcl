source flow/settings.tcl

# LIBRARIES AT SS AND FF
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $build/7_place.odb
read_sdc $sdc_file
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $trunk_layers
set_dont_use {DFF* DHL* DLL* ICG* SDFL* *x1p*_ASAP7* *xp*_ASAP7*}
set_thread_count $::env(THREADS)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# PORT BUFFERS
# Every switching port must meet a buffer before any logic. A port whose net reaches
# logic directly, or an output whose net also feeds logic inside, gets a buffer of its
# own beside its pin.
set db [ord::get_db]
set core [$block getCoreArea]
set port_master [$db findMaster $port_buffer]
set port_buffers {}
set buffered 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in {clk_core clk_ctrl}} {
        continue
    }
    set direct [expr {[$bterm getIoType] eq "OUTPUT" && [llength [$net getITerms]] > 1}]
    foreach iterm [$net getITerms] {
        if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
            set direct 1
        }
    }
    if {!$direct} {
        foreach iterm [$net getITerms] {
            lappend port_buffers [$iterm getInst]
        }
        continue
    }
    # The port keeps its own net, so that the net's name stays the port's in the
    # netlist and in the parasitics. Its cells move to a new net behind the buffer.
    set tag [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
    set buffer [odb::dbInst_create $block $port_master port_buffer_$tag]
    set inner [odb::dbNet_create $block port_net_$tag]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    if {[$bterm getIoType] eq "OUTPUT"} {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm Y] connect $net
    } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $inner
    }
    set pin [$bterm getBBox]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$port_master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$port_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend port_buffers $buffer
    incr buffered
}
global_connect

# DATA BRANCH DELAY
# Where a setting names data ports and a delay cell, each such port's buffer gets that
# cell in front of its loads, placed beside them, so that their registers meet hold on the
# data branch and the repair puts no delay on a D pin that a late enable shares. The port
# buffer still drives the long wire.
set data_delays {}
if {[info exists data_delay_ports]} {
    lassign $data_delay_ports pattern delay_cell
    foreach bterm [$block getBTerms] {
        if {![string match $pattern [$bterm getName]] || [$bterm getIoType] ne "INPUT"} {
            continue
        }
        set buffer [[lindex [[$bterm getNet] getITerms] 0] getInst]
        set loads [get_pins -of_objects [get_nets -of_objects [get_pins [$buffer getName]/Y]] -filter "direction == input"]
        set first [$block findInst [get_full_name [get_property [lindex $loads 0] instance]]]
        lassign [centre $first] x y
        set tag [regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]
        insert_buffer -buffer_cell $delay_cell -load_pins $loads -buffer_name data_delay_$tag -net_name data_delay_${tag}_out \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
        set driver [get_pins -of_objects [get_nets -of_objects [lindex $loads 0]] -filter "direction == output"]
        lappend data_delays [$block findInst [get_full_name [get_property $driver instance]]]
    }
    puts "CTS [llength $data_delays] $delay_cell in front of the loads of $pattern"
    if {[llength $data_delays] == 0} {
        error "no input port matches $pattern"
    }
    detailed_placement
}

# Repair would take out a lone buffer between a port and one register as useless, so
# the port buffers, new and old, are kept as they are.
foreach buffer [concat $port_buffers $data_delays] {
    $buffer setDoNotTouch 1
}
puts "CTS $buffered ports buffered, [llength $port_buffers] port buffers kept"

# CLOCK GATES BESIDE THEIR REGISTERS
# Timing-driven placement pulls a gate toward its enable logic, up to 120 um from the
# registers it clocks. Each gate goes to the middle of its registers, so that its own
# subtree stays short and the gated branches balance against the free ones.
set moved 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm getInst] ne $inst} {
            lassign [centre [$iterm getInst]] x y
            incr sum_x $x
            incr sum_y $y
            incr count
        }
    }
    if {$count} {
        $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        incr moved
    }
}
puts "CTS $moved clock gates moved to their registers"

# Where a setting pairs a gate with the input port that enables it, the gate and the
# logic of its enable go beside that port's buffer instead, so that the enable crosses no
# wire outside the port budget. The enable's logic is its fan-in up to registers, ports and
# port buffers.
proc enable_logic {iterm} {
    set cells {}
    set nets [list [$iterm getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set driver [driver_of $net]
        if {$driver eq ""} {
            continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {$inst in $cells || [regexp {^(SDF|DFF|ICG|TIE)} $master] || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} {
            continue
        }
        lappend cells $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend nets [$input getNet]
            }
        }
    }
    return $cells
}
if {[info exists gates_at_ports]} {
    foreach {gate port} $gates_at_ports {
        set inst [$block findInst $gate]
        set bterm [$block findBTerm $port]
        if {$inst eq "NULL" || $bterm eq "NULL"} {
            error "no gate $gate or no port $port"
        }
        set loads [[$bterm getNet] getITerms]
        if {[llength $loads] != 1} {
            error "port $port has [llength $loads] loads, expected its buffer alone"
        }
        lassign [centre [[lindex $loads 0] getInst]] x y
        set logic [enable_logic [$inst findITerm ENA]]
        foreach cell [concat [list $inst] $logic] {
            $cell setLocation $x $y
        }
        puts "CTS $gate and [llength $logic] cells of its enable placed beside the buffer of $port"
    }
}
detailed_placement

# MEMORY CLOCK PINS
# The tree builder would give the memories a short tree of their own, about 200 ps ahead
# of the registers. Their clock pins leave the clock net here and join the register tree
# once it is built.
set clock_net [$block findNet clk_core]
set memory_pins {}
foreach iterm [$clock_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend memory_pins $iterm
    }
}
foreach iterm $memory_pins {
    $iterm disconnect
}
puts "CTS [llength $memory_pins] memory clock pins taken off clk_core"

# TREES
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer -max_skew $clock_skew

# MEAN ARRIVALS
proc mean_arrival {clock} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
            set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
            incr count
        }
    }
    expr {$sum / $count}
}
proc arrival_at {inst pin} {
    get_property [get_pins [$inst getName]/$pin] arrival_max_rise
}
estimate_parasitics -placement
set core_mean [mean_arrival clk_core]
set control_mean [mean_arrival clk_ctrl]
puts [format "CTS mean arrival at SS: clk_core %.1f ps, clk_ctrl %.1f ps" $core_mean $control_mean]

# CLOCK BALANCE
# Where a setting gives a target for the core clock's mean arrival at the port registers,
# buffers at the core root bring this step's estimate up to it, since the chip balances
# its partners' clocks to that mean. The target is the same estimate on the layout whose
# slot this one takes. The ECO round corrects what the routed wires change.
if {[info exists port_mean_target]} {
    source flow/clock_balance.tcl
    set port_mean [port_mean_arrival]
    set core_root [[$block findInst clkbuf_0_clk_core] getBBox]
    set added 0
    set step 0.0
    # One buffer at least, whose size the ECO round trims. Another is added only while
    # the last one's step, taken again, brings the estimate nearer the target: a step of
    # about 18 ps can carry it from 5 ps under the target to 12 ps over.
    while {$added < 4} {
        if {$added > 0 && ($port_mean >= $port_mean_target || \
                abs($port_mean + $step - $port_mean_target) >= abs($port_mean - $port_mean_target))} {
            break
        }
        set before $port_mean
        insert_buffer -buffer_cell $clock_delay_buffer -net clk_core -buffer_name clkdelay_core \
            -net_name clkdelay_core_out -location [list [expr {double([$core_root xMin]) / $units}] [expr {double([$core_root yMin]) / $units}]]
        incr added
        detailed_placement
        estimate_parasitics -placement
        set port_mean [port_mean_arrival]
        set step [expr {$port_mean - $before}]
    }
    puts [format "CTS %d buffers at the core root, port registers' mean arrival %.1f ps, target %.1f ps" \
        $added $port_mean $port_mean_target]

    # One buffer of the default size can carry the estimate past the window (run r34: 244.6
    # ps against 234.1 with one, about 20 ps less with none). The buffer at the port then
    # takes the size, of those that the routed trim lists, whose estimate comes nearest.
    if {abs($port_mean - $port_mean_target) > $clock_match && [info exists root_trim_cells]} {
        set root_load [[lindex [[[$block findBTerm clk_core] getNet] getITerms] 0] getInst]
        set best [[$root_load getMaster] getName]
        set best_mean $port_mean
        foreach cell $root_trim_cells {
            $root_load swapMaster [[ord::get_db] findMaster $cell]
            set mean [port_mean_arrival]
            if {abs($mean - $port_mean_target) < abs($best_mean - $port_mean_target)} {
                set best $cell
                set best_mean $mean
            }
        }
        $root_load swapMaster [[ord::get_db] findMaster $best]
        detailed_placement
        estimate_parasitics -placement
        set port_mean [port_mean_arrival]
        puts [format "CTS %s at the core root, port registers' mean arrival %.1f ps" $best $port_mean]
    }
    if {abs($port_mean - $port_mean_target) > $clock_match} {
        error [format "port registers' mean arrival %.1f ps is not within %.0f ps of %.1f ps" $port_mean $clock_match $port_mean_target]
    }
    set core_mean [mean_arrival clk_core]
}

# CONTROL TREE DELAY
# The control registers sit beside the clock pins, so their tree comes out shorter than
# the core tree. Buffers at its root bring its mean arrival to the core's, which keeps
# the skew between the two clocks within the budget at both corners.
set root [[$block findInst clkbuf_0_clk_ctrl] getBBox]
set added 0
while {$core_mean - $control_mean > $clock_match / 2 && $added < 8} {
    insert_buffer -buffer_cell $clock_delay_buffer -net clk_ctrl -buffer_name clkdelay_ctrl \
        -net_name clkdelay_ctrl_out -location [list [expr {double([$root xMin]) / $units}] [expr {double([$root yMin]) / $units}]]
    incr added
    detailed_placement
    estimate_parasitics -placement
    set control_mean [mean_arrival clk_ctrl]
}
puts [format "CTS %d buffers at the control root, mean arrival now %.1f ps" $added $control_mean]

# MEMORIES ON THE REGISTER TREE
# Each memory is fed from the core tree at the level whose arrival, plus a short branch
# of its own, lands a little ahead of the registers' mean, which eases hold into the
# memories. The branch starts beside a buffer of the ungated tree and ends at the
# memory's clock pin, with a repeater every branch step.
proc ungated {net} {
    while {1} {
        if {[llength [$net getBTerms]]} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk_core"}]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return 0
        }
        set net [[$inst findITerm A] getNet]
    }
}

set leaves {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        continue
    }
    # A buffer on a data port's net also drives registers, at their D pins.
    set drives_registers 0
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
            set drives_registers 1
            break
        }
    }
    if {$drives_registers && [ungated [[$inst findITerm A] getNet]]} {
        lappend leaves $inst
    }
}
puts "CTS [llength $leaves] ungated leaf buffers on the core tree"

set memory_target [expr {$core_mean - $memory_clock_lead}]
set halo [expr {round(($macro_halo + 1.0) * $units)}]
set step [expr {round($memory_branch_step * $units)}]
set memories {}
foreach iterm $memory_pins {
    dict lappend memories [[$iterm getInst] getName] $iterm
}
dict for {name pins} $memories {
    set box [[$block findInst $name] getBBox]
    set pin_box [[lindex $pins 0] getBBox]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
    if {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax]} {
        set pin_x [expr {[$box xMin] - $halo}]
    } else {
        set pin_x [expr {[$box xMax] + $halo}]
    }

    set nearest ""
    set best 0
    foreach leaf $leaves {
        lassign [centre $leaf] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "" || $distance < $best} {
            set nearest $leaf
            set best $distance
        }
    }

    # Walk up from the leaf and keep the tap whose estimate comes nearest the target. The
    # walk stops below the root buffer, whose input is the clock port's net: a branch
    # there would load the chip's driver.
    set tap $nearest
    set chosen ""
    while {$tap ne "" && ![llength [[[$tap findITerm A] getNet] getBTerms]]} {
        lassign [centre $tap] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set repeaters [expr {max(1, int(ceil(double($distance) / $step)))}]
        set estimate [expr {[arrival_at $tap A] + ($repeaters + 1) * $branch_stage_delay}]
        if {$chosen eq "" || abs($estimate - $memory_target) < abs($chosen_estimate - $memory_target)} {
            set chosen $tap
            set chosen_estimate $estimate
            set chosen_repeaters $repeaters
        }
        set driver [driver_of [[$tap findITerm A] getNet]]
        set tap [expr {$driver ne "" ? [$driver getInst] : ""}]
    }

    lassign [centre $chosen] tap_x tap_y
    set tag [regsub -all {[^A-Za-z0-9]+} $name _]
    set net [[$chosen findITerm A] getNet]
    for {set stage 0} {$stage <= $chosen_repeaters} {incr stage} {
        set cell [expr {$stage == 0 ? $memory_branch_first_buffer : $memory_clock_buffer}]
        set buffer [odb::dbInst_create $block [$db findMaster $cell] clkmem_${tag}_$stage]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block clkmem_${tag}_${stage}_out]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        set share [expr {double($stage) / $chosen_repeaters}]
        $buffer setLocation [expr {round($tap_x + $share * ($pin_x - $tap_x))}] [expr {round($tap_y + $share * ($pin_y - $tap_y))}]
        $buffer setPlacementStatus PLACED
    }
    foreach iterm $pins {
        $iterm connect $net
    }
    puts [format "CTS %s fed beside %s with %d buffers, estimate %.1f ps" $name [$chosen getName] \
        [expr {$chosen_repeaters + 1}] $chosen_estimate]
}
global_connect
detailed_placement

# BRANCH CORRECTION
# The stage estimate can miss by half a stage or more. A memory clocked early by more
# than half a stage gets one more buffer at the end of its branch, and again while it is
# still that early. A branch tapped near the root can need several.
estimate_parasitics -placement
dict for {name pins} $memories {
    set tag [regsub -all {[^A-Za-z0-9]+} $name _]
    set iterm [lindex $pins 0]
    for {set extra 0} {$extra < $memory_branch_extra_max} {incr extra} {
        set arrival [arrival_at [$iterm getInst] [[$iterm getMTerm] getName]]
        if {$arrival > $memory_target - $branch_stage_delay / 2} {
            break
        }
        set last [[driver_of [$iterm getNet]] getInst]
        set buffer [odb::dbInst_create $block [$db findMaster $memory_clock_buffer] clkmem_${tag}_extra$extra]
        [$buffer findITerm A] connect [$iterm getNet]
        set net [odb::dbNet_create $block clkmem_${tag}_extra${extra}_out]
        $net setSigType CLOCK
        [$buffer findITerm Y] connect $net
        foreach pin $pins {
            $pin connect $net
        }
        lassign [centre $last] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        global_connect
        detailed_placement
        estimate_parasitics -placement
        puts [format "CTS %s was clocked at %.1f ps, one more buffer on its branch" $name $arrival]
    }
}

# GATE CLOCK DELAY
# Where a setting names a gate, a delay cell and a count, that many cells go in front of
# the gate's clock pin. Its registers are clocked later by as much, and its enable, which
# the gate samples at its clock, gets that much more time.
if {[info exists gate_clock_delay]} {
    lassign $gate_clock_delay gate delay_cell count
    set inst [$block findInst $gate]
    if {$inst eq "NULL"} {
        error "no gate $gate"
    }
    set tag [regsub -all {[^A-Za-z0-9]+} $gate _]
    lassign [centre $inst] x y
    for {set stage 0} {$stage < $count} {incr stage} {
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins $gate/CLK] -buffer_name clkdelay_${tag}_$stage \
            -net_name clkdelay_${tag}_${stage}_out -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]]
    }
    detailed_placement
    estimate_parasitics -placement
    puts [format "CTS %d of %s in front of %s, its clock now at %.1f ps" $count $delay_cell $gate [arrival_at $inst CLK]]
}

# TREE FIGURES
proc report_trees {} {
    foreach corner {slow fast} {
        puts "CTS latency and skew at $corner"
        report_clock_latency -corner $corner -digits 1
        report_clock_skew -corner $corner -digits 1
    }
}
estimate_parasitics -placement
dict for {name pins} $memories {
    foreach iterm $pins {
        puts [format "CTS %s/%s arrival %.1f ps" $name [[$iterm getMTerm] getName] \
            [arrival_at [$iterm getInst] [[$iterm getMTerm] getName]]]
    }
}
report_trees

# REPAIR
# Port budgets count from the registers' mean clock arrival, so the constraints are read
# again now that the tree is built.
set ::clock_tree_built 1
read_sdc $sdc_file
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin

# The kit's delay cells are barred with the other weak cells, but they pad hold with a
# third of the cells that buffers take.
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
check_placement

# TIMING AT SS AND FF
estimate_parasitics -placement
report_trees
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
foreach corner {slow fast} {
    foreach clock {clk_core clk_ctrl} {
        report_clock $clock max $corner
        report_clock $clock min $corner
    }
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 5 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

# CELL COUNT
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP"} {
        incr placed
    }
}
puts "CELLS $placed placed"

write_db $build/8_cts.odb
