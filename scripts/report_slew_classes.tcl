source flow/settings.tcl

# TRANSITION MISSES BY CLASS
# Every pin over its transition limit, as the timer reports it with the constraints'
# limits, sorted into the classes that each have their own cause and fix. For the run
# records, before and after a repair: it judges nothing.
set corner $::env(CHECK_CORNER)
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
set libs [dict get [list SS $slow_libs FF $fast_libs] $corner]
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc constraints/pau_$mode.sdc
source scripts/transition_limits.tcl
set limits [read_transition_limits constraints/pau_transition.sdc]
if {[info exists ::env(CHECK_SPEF)]} {
    read_spef $::env(CHECK_SPEF)
    set source "extracted, [file tail $::env(CHECK_SPEF)]"
} else {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
    set source "extracted in this session"
}

set report [file join $::env(BUILD_DIR) slew_violators_$corner.txt]
report_check_types -max_slew -violators > $report
set block [ord::get_db_block]
set classes [dict create]
set rows {}
set unparsed 0
set in_table 0
foreach line [split [read [set file [open $report]]] \n] {
    if {[regexp {^-+$} $line]} {
        set in_table 1
        continue
    }
    if {!$in_table || [string trim $line] eq ""} {
        continue
    }
    if {![regexp {^(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+) \(VIOLATED\)$} $line -> name limit slew slack]} {
        puts "FAIL unparsed line: $line"
        incr unparsed
        continue
    }
    # The pin, its net and the net's driver.
    if {[string first / $name] < 0} {
        set pin [get_ports $name]
        set net [get_nets -of_objects $pin]
    } else {
        set pin [get_pins $name]
        set net [get_nets -of_objects $pin]
    }
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    set master ""
    set driver_name "port"
    if {$driver ne ""} {
        set inst [get_property $driver instance]
        set driver_name [get_full_name $inst]
        set master [get_property [get_property $inst liberty_cell] name]
    }
    set loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
    set ports [llength [get_ports -quiet -of_objects $net]]
    set macro_load 0
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set dbinst [$block findInst [get_full_name [get_property $load instance]]]
        if {$dbinst ne "NULL" && [[$dbinst getMaster] isBlock]} {
            set macro_load 1
        }
    }
    if {[get_full_name $net] in {clk_core clk_ctrl}} {
        set class "clock port net"
    } elseif {$limit == [dict get $limits clock_path clk_core] && $limit != [dict get $limits design]} {
        set class "clock tree"
    } elseif {$ports} {
        set class "data port net"
    } elseif {[string match HB* $master] || [string match hold* $driver_name]} {
        set class "hold delay cell"
    } elseif {$macro_load} {
        set class "memory input net"
    } elseif {$loads >= 16} {
        set class "high fan-out net"
    } else {
        set class "other long net"
    }
    if {![dict exists $classes $class]} {
        dict set classes $class [list 0 0.0]
    }
    lassign [dict get $classes $class] count worst
    dict set classes $class [list [expr {$count + 1}] [expr {max($worst, $slew)}]]
    lappend rows [format "SLEW %-18s %-44s %7.1f %7.1f  %s %s, %d loads" $class $name $limit $slew $master $driver_name $loads]
}
close $file
puts "SLEW corner $corner, mode $mode, parasitics $source, design $::env(CHECK_DB)"
puts "SLEW limits: clock paths [dict get $limits clock_path], data paths [dict get $limits data_path], design [dict get $limits design] ps"
puts [format "SLEW %-18s %6s %9s" class pins "worst ps"]
set total 0
foreach class {"clock port net" "clock tree" "data port net" "hold delay cell" "memory input net" "high fan-out net" "other long net"} {
    lassign [expr {[dict exists $classes $class] ? [dict get $classes $class] : {0 0.0}}] count worst
    puts [format "SLEW %-18s %6d %9.1f" $class $count $worst]
    incr total $count
}
puts [format "SLEW %-18s %6d" total $total]
foreach row $rows {
    puts $row
}
if {$unparsed} {
    puts "REPORT FAILED: $unparsed lines of the timer's report not read"
    exit 1
}
puts "REPORT WRITTEN"
