source flow/settings.tcl

set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set target $::env(HOLD_TARGET_PS)       ;# the kit's libraries give times in ps
set wanted 20

foreach flavour {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc constraints/pau_$mode.sdc
read_spef $::env(CHECK_SPEF)

# Parasitics that annotate nothing would leave wire delays out of every path.
redirect_string_begin
report_parasitic_annotation
set annotation [redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "FAIL no parasitic annotation summary"
    exit 1
}
# Unloaded adder outputs have no net, so a few drivers stay unannotated.
set cells [llength [get_cells *]]
if {$unannotated > 0.01 * $cells} {
    puts "FAIL $unannotated of $cells drivers without parasitics from [file tail $::env(CHECK_SPEF)]"
    exit 1
}

# KIND OF PATH
# A path's unit is the first level of its register's or macro's name; ports are their
# interface. Scan paths end at a flop's scan input, crossings change clock, and memory
# paths start or end at a macro pin.
proc kind_of {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_clock [get_property [get_property $path startpoint_clock] full_name]
    set end_clock [get_property [get_property $path endpoint_clock] full_name]
    set end_name [get_full_name $end]
    set start_is_port [expr {[string first / [get_full_name $start]] < 0}]
    if {[string match */SI $end_name]} {
        return [expr {$start_is_port ? "scan input" : "scan chain"}]
    }
    if {$start_is_port} {
        return "input port"
    }
    if {[string first / $end_name] < 0} {
        return "output port"
    }
    if {$start_clock ne $end_clock} {
        return "crossing"
    }
    foreach pin [list $start $end] {
        if {[string match *u_macro* [get_full_name $pin]]} {
            return "memory pin"
        }
    }
    return "register"
}

proc port_or_unit {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return $name
    }
    return [lindex [split $name .] 0]
}

proc group_of {pin} {
    set name [port_or_unit $pin]
    if {[string match u_* $name]} {
        return $name
    }
    return "[lindex [split $name _] 0]_*"
}

# WORST ENDS
set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
               -slack_max 100 -sort_by_slack]
set paths [lmap entry [lsort -real -index 0 [lmap path $paths {list [get_property $path slack] $path}]] {lindex $entry 1}]
if {[llength $paths] == 0} {
    puts "FAIL no hold paths found at $corner in mode $mode"
    exit 1
}
puts [format "HOLD %s %s: worst %.1f ps, %d ends under %.1f ps" $corner $mode \
    [get_property [lindex $paths 0] slack] \
    [llength [lsearch -all -inline -not [lmap path $paths {expr {[get_property $path slack] < $target}}] 0]] \
    $target]

set report [open $::env(REPORT) w]
puts $report [format "Worst %d hold ends at %s, mode %s, parasitics %s" $wanted $corner $mode [file tail $::env(CHECK_SPEF)]]
puts $report ""
puts $report [format "%-4s %9s  %-12s  %-16s  %-16s  %s" rank "slack ps" kind "start" "end" "endpoint"]
set rank 0
foreach path [lrange $paths 0 [expr {$wanted - 1}]] {
    incr rank
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    puts $report [format "%-4d %9.1f  %-12s  %-16s  %-16s  %s" $rank [get_property $path slack] \
        [kind_of $path] [port_or_unit $start] [port_or_unit $end] [get_full_name $end]]
}

# ENDS UNDER THE TARGET BY KIND AND UNIT
set counts [dict create]
foreach path $paths {
    if {[get_property $path slack] >= $target} {
        break
    }
    dict incr counts "[kind_of $path] | [group_of [get_property $path startpoint]] -> [group_of [get_property $path endpoint]]"
}
puts $report ""
puts $report [format "Ends under %.1f ps by kind, start and end unit" $target]
foreach {key count} [lsort -stride 2 -index 1 -integer -decreasing $counts] {
    puts $report [format "%6d  %s" $count $key]
}
close $report
puts "REPORT WRITTEN $::env(REPORT)"
