source flow/settings.tcl

set parasitics $::env(CHECK_SPEF)
set report_file $::env(REPORT)
set wanted 20
file delete -force $report_file

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(CHECK_DB)

# A placed design has no tree yet: its clocks stay ideal, and the report says so.
set clock_sinks [llength [get_pins -of_objects [get_nets -of_objects [get_ports clk_core]]]]
set ::clock_tree_built [expr {$clock_sinks < 100}]
set clocks [expr {$::clock_tree_built ? "propagated" : "ideal, no clock tree"}]

# The paths are judged as sign-off judges the mode, with scan_en held at 0. The layout
# flow's free enable would add the scan shift paths between neighbouring registers.
set ::scan_en_free 0
read_sdc constraints/pau_func.sdc

# PARASITICS
# Placement estimates serve only a design without routes, and the report says so.
if {$parasitics eq "placement"} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set source "placement estimate, not extracted"
} else {
    read_spef $parasitics
    set source "extracted, [file tail $parasitics]"
}

proc cells_of {pattern} {
    set found [get_cells -quiet $pattern]
    if {[llength $found] == 0} {
        puts "FAIL no instances match $pattern"
        exit 1
    }
    return $found
}

# PATHS
# The netlist is flat and only registers keep their unit's name, so a path belongs to the
# window network or the compare tree when it starts or ends at one of their registers.
set units $::env(PATH_UNITS)
set cells {}
foreach unit $units {
    lappend cells {*}[cells_of $unit]
}

set candidates [dict create]
foreach side {-from -to} {
    foreach path [find_timing_paths $side $cells -path_delay max -group_path_count [expr {10 * $wanted}] \
                      -endpoint_path_count 1 -sort_by_slack] {
        set key "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
        dict set candidates $key $path
    }
}
set ranked [lsort -real -index 0 [lmap {key path} $candidates {list [get_property $path slack] $path}]]
if {[llength $ranked] < $wanted} {
    puts "FAIL only [llength $ranked] paths start or end in the window network and compare tree"
    exit 1
}

# WIRE AND CELL DELAY
# The data path runs from the launch clock pin to the endpoint. A step between two pins of
# one instance is a cell arc, and a step between instances is a net. The timer's start
# point is the register's output, so the clock to output arc is taken from the arrival at
# its clock pin. Note that a wire's load still slows the cell that drives it, and that
# share stays in the cell delay.
proc instance_of {pin} {
    if {[get_property $pin is_port]} {
        return ""
    }
    get_full_name [get_property $pin instance]
}

proc path_row {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set points [get_property $path points]
    if {[llength $points] < 2} {
        puts "FAIL the path to [get_full_name $end] has [llength $points] points"
        exit 1
    }
    if {[get_property $start is_port]} {
        set launch [get_property [lindex $points 0] arrival]
    } elseif {!$::clock_tree_built} {
        set launch 0.0
    } else {
        set clock_pins [get_pins -quiet -of_objects [get_property $start instance] -filter "is_register_clock == 1"]
        if {[llength $clock_pins] != 1} {
            puts "FAIL the launch register of [get_full_name $start] has [llength $clock_pins] clock pins"
            exit 1
        }
        set launch [get_property [lindex $clock_pins 0] arrival_max_rise]
    }
    set first [lindex $points 0]
    set cell [expr {[get_property $first arrival] - $launch}]
    set wire 0.0
    set stages 1
    set previous [get_property $first pin]
    set previous_arrival [get_property $first arrival]
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        set step [expr {$arrival - $previous_arrival}]
        if {[instance_of $pin] ne "" && [instance_of $pin] eq [instance_of $previous]} {
            set cell [expr {$cell + $step}]
            incr stages
        } elseif {[get_full_name [get_property $pin net]] eq [get_full_name [get_property $previous net]]} {
            set wire [expr {$wire + $step}]
        } else {
            puts "FAIL the step from [get_full_name $previous] to [get_full_name $pin] is neither a cell arc nor a net"
            exit 1
        }
        set previous $pin
        set previous_arrival $arrival
    }
    set data [expr {[get_property $path arrival] - $launch}]
    if {$cell <= 0.0 || $wire < 0.0} {
        puts [format "FAIL the path to %s has %.1f ps of cell and %.1f ps of wire delay" [get_full_name $end] $cell $wire]
        exit 1
    }
    list [get_property $path slack] $data $cell $wire $stages [get_full_name $start] [get_full_name $end]
}

proc format_row {rank row} {
    lassign $row slack data cell wire stages start end
    format "%4d %7.1f %7.1f %7.1f %7.1f %5.1f%% %6d" $rank $slack $data $cell $wire [expr {100.0 * $wire / $data}] $stages
}

set rows {}
foreach entry [lrange $ranked 0 [expr {$wanted - 1}]] {
    lappend rows [path_row [lindex $entry 1]]
}

# RING TO LANES
# The ring's read data reach the lane registers over three register stages: the memory read
# into the ring's output registers, bank select and aligner into the window register, and
# the fan-out with the differences into the lane registers. No single path spans them, so
# each stage is searched from one register group to the data pins of the next, with the
# worst path of every endpoint, and the worst of all stages are listed together. The scan
# flops check their scan input in every mode, so ends at SI would bring in the chain's
# stitching, and only D pins count.
set route {}
if {[info exists ::env(RING_ROUTE)]} {
    set route $::env(RING_ROUTE)
}
set ring_wanted 10
set ring_rows {}
set stage_lines {}
if {[llength $route] > 0} {
    if {[llength $route] < 2} {
        puts "FAIL the ring route names [llength $route] register group, at least two are needed"
        exit 1
    }
    set groups [lmap pattern $route {cells_of $pattern}]
    set ring_candidates {}
    for {set stage 1} {$stage < [llength $route]} {incr stage} {
        set from [lindex $route [expr {$stage - 1}]]
        set to [lindex $route $stage]
        set data_pins {}
        foreach pin [get_pins -of_objects [lindex $groups $stage]] {
            if {[get_name $pin] eq "D"} {
                lappend data_pins $pin
            }
        }
        if {[llength $data_pins] == 0} {
            puts "FAIL no data pins on $to"
            exit 1
        }
        set paths [find_timing_paths -from [lindex $groups [expr {$stage - 1}]] -to $data_pins \
                       -path_delay max -group_path_count $ring_wanted -endpoint_path_count 1 -sort_by_slack]
        if {[llength $paths] == 0} {
            puts "FAIL no setup path from $from to $to"
            exit 1
        }
        lappend stage_lines [format "%d %7.1f  %s -> %s" $stage [get_property [lindex $paths 0] slack] $from $to]
        foreach path $paths {
            lappend ring_candidates [list [get_property $path slack] $stage $path]
        }
    }
    set ring_ranked [lsort -real -index 0 $ring_candidates]
    if {[llength $ring_ranked] < $ring_wanted} {
        puts "FAIL only [llength $ring_ranked] paths along the ring route"
        exit 1
    }
    foreach entry [lrange $ring_ranked 0 [expr {$ring_wanted - 1}]] {
        lappend ring_rows [list [lindex $entry 1] [path_row [lindex $entry 2]]]
    }
}

# REPORT
set out [open $report_file.part w]
foreach channel [list stdout $out] {
    puts $channel "PATHS worst $wanted setup paths that start or end at [join $units { or }], SS, func"
    puts $channel "PATHS parasitics $source, clocks $clocks, design $::env(CHECK_DB)"
    puts $channel "PATHS delays in ps from the launch clock pin, with the 5% derates of the constraints"
    puts $channel [format "PATHS %4s %7s %7s %7s %7s %6s %6s  %s" rank slack data cell wire wire% cells "startpoint -> endpoint"]
    set rank 0
    foreach row $rows {
        puts $channel "PATHS [format_row [incr rank] $row]  [lindex $row 5] -> [lindex $row 6]"
    }
    if {[llength $ring_rows] == 0} {
        continue
    }
    puts $channel ""
    puts $channel "RING worst $ring_wanted setup paths along the ring route, one an endpoint, SS, func"
    puts $channel "RING stage  worst  from -> to"
    foreach line $stage_lines {
        puts $channel "RING    $line"
    }
    puts $channel [format "RING %4s %7s %7s %7s %7s %6s %6s %5s  %s" rank slack data cell wire wire% cells stage "startpoint -> endpoint"]
    set rank 0
    foreach entry $ring_rows {
        lassign $entry stage row
        puts $channel "RING [format_row [incr rank] $row] [format %5d $stage]  [lindex $row 5] -> [lindex $row 6]"
    }
}
close $out
file rename -force $report_file.part $report_file
set written [expr {$wanted + [llength $ring_rows]}]
puts "REPORT WRITTEN: $report_file, $written paths"
