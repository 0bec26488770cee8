source flow/settings.tcl

read_db $build/6_pdn.odb
foreach lib $slow_libs {
    read_liberty $lib
}
read_sdc $sdc_file
source $platform/setRC.tcl

# Clock wires are estimated with M5's resistance, where the trunks will run.
set_wire_rc -clock -layer M5
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use {DFF* DHL* DLL* ICG* SDFL* *x1p*_ASAP7* *xp*_ASAP7*}
set_thread_count $::env(THREADS)

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density

# SCAN CHAINS
# Each register's clock is traced back through clock gates and buffers to its port.
proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc place_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set db [ord::get_db]
set registers {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set clock [clock_port [$inst findITerm CLK]]
        lassign [place_of $inst] x y
        dict lappend registers $clock [list $inst $x $y]
    }
}
if {[lsort [dict keys $registers]] ne [lsort -unique $scan_chain_clocks]} {
    error "scan registers are clocked by [dict keys $registers], expected $scan_chain_clocks"
}

# A domain's registers are split into strips of equal count by x, one a chain. Each chain
# climbs the left half of its strip in bands and comes down the right half, so that it
# starts and ends at the south edge where its ports are.
set band [expr {round($scan_band * $units)}]
set chains {}
foreach clock [lsort -unique $scan_chain_clocks] {
    set chain_ids [lsearch -all $scan_chain_clocks $clock]
    set members [lsort -integer -index 1 [dict get $registers $clock]]
    set count [llength $members]
    set strips [llength $chain_ids]
    for {set strip 0} {$strip < $strips} {incr strip} {
        set first [expr {$strip * $count / $strips}]
        set last [expr {($strip + 1) * $count / $strips - 1}]
        set strip_members [lrange $members $first $last]
        set half [expr {[llength $strip_members] / 2}]
        set order {}
        foreach side {up down} part [list [lrange $strip_members 0 [expr {$half - 1}]] [lrange $strip_members $half end]] {
            set keyed {}
            foreach member $part {
                lassign $member inst x y
                set row [expr {$y / $band}]
                set along [expr {$row % 2 ? -$x : $x}]
                lappend keyed [list $row $along $inst]
            }
            set keyed [lsort -real -index 1 $keyed]
            set keyed [lsort -integer -index 0 [expr {$side eq "up" ? "-increasing" : "-decreasing"}] $keyed]
            foreach entry $keyed {
                lappend order [lindex $entry 2]
            }
        }
        dict set chains [lindex $chain_ids $strip] $order
    }
}

# A chain must never end on a synchronizer's first stage: the scan output would then
# carry a register that samples an asynchronous reset.
dict for {chain order} $chains {
    if {[string match $synchronizer_first [[lindex $order end] getName]]} {
        dict set chains $chain [concat [lrange $order 0 end-2] [lindex $order end] [lindex $order end-1]]
    }
}

# Each register's QN drives the next one's SI, so the bit inverts at every stage. A chain
# of odd length ends in an inverter at its scan output, so that every chain shifts its
# input through unchanged.
dict for {chain order} $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $net
    }
    foreach inst $order {
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $net
        }
    }

    # The synthesized scan output is a port buffer on a tie cell; it now takes the chain.
    set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set port_driver ""
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set port_driver [$iterm getInst]
        }
    }
    if {$port_driver eq "" || ![string match BUF* [[$port_driver getMaster] getName]]} {
        error "scan_out\[$chain\] is not driven by a port buffer"
    }
    set tie_net [[$port_driver findITerm A] getNet]
    [$port_driver findITerm A] connect $net
    if {[llength $order] % 2} {
        $port_driver swapMaster [$db findMaster INVx2_ASAP7_75t_L]
    }
    if {[llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    puts [format "SCAN chain %d on %s: %d registers, from %s to %s" $chain [lindex $scan_chain_clocks $chain] \
        [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# REPAIR
# The fan-out limit applies to the flow only: it gives scan_en and other wide nets a tree.
estimate_parasitics -placement
set_max_fanout $max_fanout [current_design]
repair_design

# DETAILED PLACEMENT
detailed_placement
check_placement

# TIMING AT SS
# Ideal clocks, placement parasitics and the functional constraints.
estimate_parasitics -placement
proc report_clock {clock check} {
    set worst [get_property [find_timing_paths -path_group $clock -path_delay $check] slack]
    set failing [find_timing_paths -path_group $clock -path_delay $check -group_path_count 1000000 -slack_max 0.0]
    set total 0.0
    foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
    }
    puts [format "TIMING %s %s: worst %.1f ps, total negative %.1f ps, %d failing ends" \
        $clock $check $worst $total [llength $failing]]
}
foreach clock {clk_core clk_ctrl} {
    report_clock $clock max
    report_clock $clock min
}
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 2 -digits 1
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

# CELL COUNT
# Taps and memories are left out; the SLVT share counts cells.
set placed 0
set placed_area 0.0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr placed
    set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
puts [format "CELLS %d placed, %.1f um2, SLVT %.1f%%" $placed $placed_area [expr {100.0 * $slvt / $placed}]]

write_db $build/7_place.odb
write_def $build/7_place.def
write_verilog $build/7_place.v
