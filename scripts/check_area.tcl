source flow/settings.tcl

set design $::env(CHECK_DB)
set slvt_limit $::env(SLVT_LIMIT_PCT)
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

proc area_of {master} {
    global units
    expr {double([$master getWidth]) * [$master getHeight] / $units / $units}
}

# CELLS BY FLAVOUR
# Taps, fillers and decaps carry no logic and are counted apart. The SLVT share counts
# cells, not area.
set count [dict create LVT 0 SLVT 0 other 0]
set area [dict create LVT 0.0 SLVT 0.0 other 0.0]
set physical 0
set physical_area 0.0
set memories 0
set memory_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        incr memories
        set memory_area [expr {$memory_area + [area_of $master]}]
        continue
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST} ||
        [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        incr physical
        set physical_area [expr {$physical_area + [area_of $master]}]
        continue
    }
    if {[string match *_ASAP7_75t_SL $name]} {
        set flavour SLVT
    } elseif {[string match *_ASAP7_75t_L $name]} {
        set flavour LVT
    } else {
        set flavour other
        fail "cell [$inst getName] is a $name, neither LVT nor SLVT"
    }
    dict incr count $flavour
    dict set area $flavour [expr {[dict get $area $flavour] + [area_of $master]}]
}
set cells [expr {[dict get $count LVT] + [dict get $count SLVT] + [dict get $count other]}]
set cell_area [expr {[dict get $area LVT] + [dict get $area SLVT] + [dict get $area other]}]
if {$cells == 0} {
    fail "no standard cells in $design"
    set cells 1
}

# UTILIZATION
# The floorplan step records the synthesized cell area and the memories' area, from
# which the outline was sized.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set record [open $build/floorplan.txt]
array set start [read $record]
close $record
set start_utilization [expr {($start(cells) + $start(memories)) / $core_area}]
set final_utilization [expr {($cell_area + $memory_area) / $core_area}]
set free_density [expr {$cell_area / ($core_area - $memory_area)}]
if {abs($start_utilization - $utilization) > 0.005} {
    fail [format "starting utilization %.1f%%, target %.1f%%" [expr {100 * $start_utilization}] [expr {100 * $utilization}]]
}

# SLVT SHARE
set slvt_share [expr {100.0 * [dict get $count SLVT] / $cells}]
if {$slvt_share > $slvt_limit} {
    fail [format "SLVT share %.2f%% of cells, limit %.0f%%" $slvt_share $slvt_limit]
}

# REPORT
puts "AREA design $design"
puts [format "AREA %-28s %8s %12s" item cells um2]
puts [format "AREA %-28s %8d %12.1f" "LVT cells" [dict get $count LVT] [dict get $area LVT]]
puts [format "AREA %-28s %8d %12.1f" "SLVT cells" [dict get $count SLVT] [dict get $area SLVT]]
puts [format "AREA %-28s %8d %12.1f" "standard cells" $cells $cell_area]
puts [format "AREA %-28s %8d %12.1f" "taps, fillers, decaps" $physical $physical_area]
puts [format "AREA %-28s %8d %12.1f" memories $memories $memory_area]
puts [format "AREA %-28s %8s %12.1f" core "" $core_area]
puts [format "AREA %-28s %8s %12.1f" "synthesized cells" "" $start(cells)]
puts [format "AREA starting utilization %.1f%% (target %.1f%%), final %.1f%%, cells over the free core %.1f%%" \
    [expr {100 * $start_utilization}] [expr {100 * $utilization}] [expr {100 * $final_utilization}] [expr {100 * $free_density}]]
puts [format "AREA SLVT %.2f%% of cells (limit %.0f%%), %.2f%% of cell area" \
    $slvt_share $slvt_limit [expr {100.0 * [dict get $area SLVT] / $cell_area}]]

if {$failures} {
    puts "CHECK FAILED: $failures findings"
    exit 1
}
puts "CHECK PASSED: utilization and SLVT share"
