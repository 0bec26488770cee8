source flow/settings.tcl

set design $build/7_place.odb
if {[info exists ::env(CHECK_DESIGN)]} {
    set design $::env(CHECK_DESIGN)
}
read_db $design

# A deliberate fault, to show that the check catches it.
if {[info exists ::env(CHECK_FAULT)]} {
    source $::env(CHECK_FAULT)
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

proc fail {text} {
    global failures
    puts "FAIL $text"
    incr failures
}

proc microns {value} {
    global units
    expr {double($value) / $units}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# UTILIZATION AND OUTLINE
# The floorplan step records the synthesized cell area and the memories' area.
set record [open $build/floorplan.txt]
array set start [read $record]
close $record
set start_utilization [expr {($start(cells) + $start(memories)) / $core_area}]
if {abs($start_utilization - $utilization) > 0.005} {
    fail [format "starting utilization %.3f, target %.2f" $start_utilization $utilization]
}
if {abs($die_width / $die_height - $aspect) > 0.01} {
    fail [format "die %.2f x %.2f um is not %.1f:1" $die_width $die_height $aspect]
}

# The outline is frozen: width, height and their ratio must match to the database unit.
lassign $frozen_die frozen_width frozen_height
if {[$die dx] != round($frozen_width * $units) || [$die dy] != round($frozen_height * $units)} {
    fail [format "die %.3f x %.3f um differs from the frozen %.3f x %.3f um" \
        $die_width $die_height $frozen_width $frozen_height]
}
if {[$die dx] * round($frozen_height * $units) != [$die dy] * round($frozen_width * $units)} {
    fail [format "die ratio %.6f differs from the frozen %.6f" \
        [expr {$die_width / $die_height}] [expr {$frozen_width / $frozen_height}]]
}

# MEMORY ROW
set row {}
set partial_sums {}
set memories {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend memories $inst
    if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
        lappend row [list [[$inst getBBox] xMin] $inst]
    } else {
        lappend partial_sums $inst
    }
}
set row [lmap entry [lsort -integer -index 0 $row] {lindex $entry 1}]
if {[llength $row] != 9} {
    fail "[llength $row] memories of 256x128 words, expected 9"
}

# West to east: the units in order, each memory's unit at or after the one before.
set unit_rank 0
set place 0
set row_bottom [[[lindex $row 0] getBBox] yMin]
foreach inst $row {
    set name [$inst getName]
    set rank [lsearch $memory_row_units [lindex [split $name .] 0]]
    if {$rank < $unit_rank} {
        fail "$name stands east of a later unit"
    }
    set unit_rank [expr {max($rank, $unit_rank)}]
    if {[[$inst getBBox] yMin] != $row_bottom} {
        fail "$name is out of the memory row"
    }
    if {$core_uy - [microns [[$inst getBBox] yMax]] > $snap} {
        fail "$name is not at the north edge of the core"
    }

    # Read data leaves at the south end of the pin edge only in N and FN, and pairs face
    # each other: FN (MY) at even places, N (R0) at odd ones.
    set expected [expr {$place % 2 == 0 ? "MY" : "R0"}]
    if {[$inst getOrient] ne $expected} {
        fail "$name is [$inst getOrient], expected $expected"
    }
    if {$place % 2 == 1} {
        set gap [microns [expr {[[$inst getBBox] xMin] - [[[lindex $row [expr {$place - 1}]] getBBox] xMax]}]]
        if {$gap < $min_channel - 0.005} {
            fail [format "pin channel west of %s is %.2f um, under %.2f" $name $gap $min_channel]
        }
    }
    incr place
}
# The last memory's pins face east, into a channel of its own before the core's edge.
set last_gap [expr {$core_ux - [microns [[[lindex $row end] getBBox] xMax]]}]
if {$last_gap < $min_channel - 0.005} {
    fail [format "pin channel east of the memory row is %.2f um, under %.2f" $last_gap $min_channel]
}
foreach inst $partial_sums {
    if {abs([microns [[$inst getBBox] xMin]] - $core_lx) > 0.01 || [$inst getOrient] ne "MY"} {
        fail "[$inst getName] is not on the west edge with its pins facing east"
    }
    if {$partial_sum_place eq "south" && abs([microns [[$inst getBBox] yMin]] - $core_ly) > 0.01} {
        fail "[$inst getName] is not on the south edge of the core"
    }
}

# Every memory lies inside the core and clear of the others.
foreach inst $memories {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fail "[$inst getName] lies outside the core"
    }
    foreach other $memories {
        set other_box [$other getBBox]
        if {$other ne $inst && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] &&
            [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
            fail "[$inst getName] overlaps [$other getName]"
        }
    }
}

# KEEP-OUTS
# No cell may stand within the halo of a memory.
set halo [expr {round(($macro_halo - 0.01) * $units)}]
set keep_outs {}
foreach inst $memories {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach keep_out $keep_outs {
        lassign $keep_out lx ly ux uy name
        if {[$box xMax] > $lx && [$box xMin] < $ux && [$box yMax] > $ly && [$box yMin] < $uy} {
            fail "[$inst getName] stands within the halo of $name"
        }
    }
}

# PIN SIDES
proc side_of {bterm} {
    global die
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    return inside
}
proc span_of {unit} {
    set low {}
    set high {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $unit.* [$inst getName]]} {
            lappend low [[$inst getBBox] xMin]
            lappend high [[$inst getBBox] xMax]
        }
    }
    list [tcl::mathfunc::min {*}$low] [tcl::mathfunc::max {*}$high]
}
set sides {pix_* west ref_* north dec_* north rec_* east cfg_* south clk_* south rst_* south scan_* south}
set spans [dict create ref_* [span_of u_ref_ring] dec_* [span_of u_cur_buf]]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$bterm getBPins]] == 0} {
        fail "port $name has no pin"
        continue
    }
    set side [side_of $bterm]
    foreach {pattern expected} $sides {
        if {[string match $pattern $name]} {
            if {$side ne $expected} {
                fail "port $name is on the $side edge, expected $expected"
            }
            if {[dict exists $spans $pattern]} {
                lassign [dict get $spans $pattern] low high
                set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
                if {[$box xMin] < $low || [$box xMax] > $high} {
                    fail "port $name is not over its unit's memories"
                }
            }
        }
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} {
                fail "port $name has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
# BIT ORDER
# Where pins are ordered, each interface's pins stand together on their edge with no other
# port among them, and each bus runs in bit order from its west or south end, its bits
# next to each other.
proc along_edge {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {[side_of $bterm] in {north south}} {
        return [expr {([$box xMin] + [$box xMax]) / 2}]
    }
    return [expr {([$box yMin] + [$box yMax]) / 2}]
}
if {$pin_order eq "bits"} {
    set placed_pins {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]]} {
            lappend placed_pins [list [$bterm getName] [side_of $bterm] [along_edge $bterm]]
        }
    }
    foreach interface {pix_ ref_ dec_ rec_ cfg_} {
        set members [lsearch -all -inline -glob -index 0 $placed_pins $interface*]
        set edge [lindex $members 0 1]
        set positions [lmap member $members {lindex $member 2}]
        set low [tcl::mathfunc::min {*}$positions]
        set high [tcl::mathfunc::max {*}$positions]
        foreach other $placed_pins {
            lassign $other name side position
            if {![string match $interface* $name] && $side eq $edge && $position > $low && $position < $high} {
                fail "port $name stands among the $interface* pins"
            }
        }
        # Each bus: bits in order and next to each other in the interface's row.
        set row [lmap member [lsort -integer -index 2 $members] {lindex $member 0}]
        set buses {}
        foreach name $row {
            if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
                dict lappend buses $bus $bit
            }
        }
        dict for {bus bits} $buses {
            set expected {}
            for {set bit 0} {$bit < [llength $bits]} {incr bit} {
                lappend expected $bit
            }
            set first [lsearch -exact $row "$bus\[[lindex $bits 0]\]"]
            set last [lsearch -exact $row "$bus\[[lindex $bits end]\]"]
            if {$bits ne $expected || $last - $first != [llength $bits] - 1} {
                fail "bus $bus is not in bit order along its edge"
            }
        }
    }
}

set clock_box [lindex [[lindex [[$block findBTerm clk_core] getBPins] 0] getBoxes] 0]
if {abs([microns [expr {([$clock_box xMin] + [$clock_box xMax]) / 2}]] - $die_width / 2) > 1.0} {
    fail "clk_core is not at the middle of the south edge"
}

# ROUTING LAYERS
if {$signal_layers ne "M2-M7" && ![string match *-M7 $signal_layers]} {
    fail "signal layers $signal_layers do not end at M7"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
                fail "signal net [$net getName] has a wire on [[$shape getTechLayer] getName]"
                break
            }
        }
    }
}
foreach supply {VDD VSS} {
    set top {}
    foreach bterm [[$block findNet $supply] getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                lappend top [[$box getTechLayer] getName]
            }
        }
    }
    if {"M9" ni $top} {
        fail "$supply has no block pin on M9"
    }
}

# SUPPLIES
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    fail "$open_supplies supply pins of cells are on no net"
}

# SCAN CHAINS
# Walk back from a pin through buffers and inverters to a scan flop's QN or a port,
# counting the inversions on the way.
proc source_of {net} {
    set inversions 0
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inversions]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return [list none "" $inversions]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master]} {
            return [list flop $inst $inversions]
        }
        if {[string match INV* $master]} {
            incr inversions
        } elseif {![string match BUF* $master]} {
            return [list cell $inst $inversions]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list none "" $inversions]
}
proc clock_of {inst} {
    set net [[$inst findITerm CLK] getNet]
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
        set input [[$driver getInst] findITerm CLK]
        if {$input eq "NULL"} {
            set input [[$driver getInst] findITerm A]
        }
        set net [$input getNet]
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend flops $inst
    } elseif {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        fail "[$inst getName] is not a scan flop"
    }
}
set scan_ports [llength [lsearch -all [lmap bterm [$block getBTerms] {$bterm getName}] {scan_out*}]]
if {[llength $scan_chain_clocks] != $scan_ports} {
    fail "[llength $scan_chain_clocks] chains for $scan_ports scan outputs"
}
set on_chain {}
for {set chain 0} {$chain < [llength $scan_chain_clocks]} {incr chain} {
    set port [$block findBTerm "scan_out\[$chain\]"]
    set expected_clock [lindex $scan_chain_clocks $chain]
    lassign [source_of [$port getNet]] kind inst inversions
    set length 0
    set first_stage_checked 0
    while {$kind eq "flop"} {
        if {!$first_stage_checked && [string match $synchronizer_first [$inst getName]]} {
            fail "chain $chain ends on the synchronizer stage [$inst getName]"
        }
        set first_stage_checked 1
        if {[dict exists $on_chain [$inst getName]]} {
            fail "[$inst getName] is on two chains"
            break
        }
        dict set on_chain [$inst getName] $chain
        incr length
        incr inversions
        if {[clock_of $inst] ne $expected_clock} {
            fail "chain $chain holds [$inst getName] of [clock_of $inst], expected $expected_clock"
        }
        if {[lindex [source_of [[$inst findITerm SE] getNet]] 1] ne "scan_en"} {
            fail "[$inst getName] has no scan enable from scan_en"
        }
        lassign [source_of [[$inst findITerm SI] getNet]] kind next step
        incr inversions $step
        set inst $next
    }
    if {$kind ne "port" || $inst ne "scan_in\[$chain\]"} {
        fail "chain $chain does not start at scan_in\[$chain\]"
    }
    if {$inversions % 2} {
        fail "chain $chain inverts its data"
    }
    puts "CHECK chain $chain on $expected_clock: $length registers"
}
if {[dict size $on_chain] != [llength $flops]} {
    fail "[expr {[llength $flops] - [dict size $on_chain]}] scan flops are on no chain"
}

if {$failures} {
    puts "CHECK FAILED: $failures findings"
    exit 1
}
puts "CHECK PASSED: floorplan, pins, memories, keep-outs, supplies, layers and [llength $scan_chain_clocks] scan chains"
