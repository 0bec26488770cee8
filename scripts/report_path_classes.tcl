source flow/settings.tcl

set parasitics $::env(CHECK_SPEF)
set report_file $::env(REPORT)
set near_ps [expr {[info exists ::env(CLASS_WINDOW_PS)] ? $::env(CLASS_WINDOW_PS) : 30}]
file delete -force $report_file

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(CHECK_DB)

# A placed design has no tree yet, so its clocks stay ideal.
set clock_sinks [llength [get_pins -of_objects [get_nets -of_objects [get_ports clk_core]]]]
set ::clock_tree_built [expr {$clock_sinks < 100}]
set clocks [expr {$::clock_tree_built ? "propagated" : "ideal, no clock tree"}]

# Judged as sign-off judges the functional mode, with scan_en held at 0.
set ::scan_en_free 0
read_sdc constraints/pau_func.sdc

if {$parasitics eq "placement"} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set source "placement estimate"
} else {
    read_spef $parasitics
    set source "extracted, [file tail $parasitics]"
}

# PATH CLASSES
# A port belongs to its interface, a register to its unit. The search unit's lanes,
# window network and compare tree count apart.
proc side_of {pin} {
    set name [get_full_name $pin]
    if {[get_property $pin is_port]} {
        regexp {^([a-z]+_)} $name -> prefix
        if {$name in {dec_tready rec_tready pix_tready ref_tready}} {
            return $name
        }
        return "${prefix}*"
    }
    set inst [get_full_name [get_property $pin instance]]
    if {[regexp {^(u_search\.u_[a-z_]+)} $inst -> unit] || [regexp {^(u_[a-z_]+)} $inst -> unit]} {
        return $unit
    }
    return "top"
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max [expr {$near_ps * 1.0}]]
set classes [dict create]
foreach path $paths {
    set class "[side_of [get_property $path startpoint]] -> [side_of [get_property $path endpoint]]"
    set slack [get_property $path slack]
    dict update classes $class entry {
        if {![info exists entry]} {
            set entry [list $slack 0 0 0.0]
        }
        lassign $entry worst ends failing total
        set worst [expr {min($worst, $slack)}]
        incr ends
        if {$slack < 0} {
            incr failing
            set total [expr {$total + $slack}]
        }
        set entry [list $worst $ends $failing $total]
    }
}

set report [open $report_file w]
puts $report "Setup at SS by path class, functional mode, clocks $clocks, parasitics $source."
puts $report "Ends within $near_ps ps of a miss, each counted once at its worst path."
puts $report ""
puts $report [format "%-44s %10s %8s %8s %12s" class worst_ps ends failing tns_ps]
set rows [lsort -real -index 1 [lmap {class entry} $classes {list $class {*}$entry}]]
foreach row $rows {
    lassign $row class worst ends failing total
    puts $report [format "%-44s %10.1f %8d %8d %12.1f" $class $worst $ends $failing $total]
}
close $report

set failing_total 0
foreach row $rows {
    incr failing_total [lindex $row 3]
}
puts [format "CLASSES %d classes within %d ps, %d failing ends, worst %.1f ps" [llength $rows] $near_ps \
          $failing_total [expr {[llength $rows] ? [lindex $rows 0 1] : 0.0}]]
puts "REPORT WRITTEN $report_file"
