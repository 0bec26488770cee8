source flow/settings.tcl

set report_file $::env(REPORT)
file delete -force $report_file

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::scan_en_free 0
read_sdc constraints/pau_func.sdc
read_spef $::env(CHECK_SPEF)

# PORT GROUPS
# Each row is one budget of the specification: the input delay or output delay that the
# constraints give the group's ports, and the worst setup slack of a path that starts or
# ends at one of them, with the 5% derates. A group with no timed path fails the report.
set groups {
    {{pixels in}     from {pix_tdata* pix_tvalid pix_tuser pix_tlast}}
    {{reference in}  from {ref_tdata* ref_tvalid ref_tuser* ref_tlast}}
    {{decimated out} to   {dec_tdata* dec_tvalid dec_tuser* dec_tlast}}
    {{records out}   to   {rec_tdata* rec_tvalid rec_tlast}}
    {{AXI4-Lite in}  from {cfg_aw* cfg_w* cfg_ar* cfg_bready cfg_rready}}
    {{AXI4-Lite out} to   {cfg_awready cfg_wready cfg_b* cfg_arready cfg_r* cfg_irq}}
}

# The prefix serves the report's known-bad input only.
set prefix [expr {[info exists ::env(PORT_PREFIX)] ? $::env(PORT_PREFIX) : ""}]

set rows {}
foreach group $groups {
    lassign $group name side patterns
    set ports {}
    foreach pattern $patterns {
        set pattern "$prefix$pattern"
        set found [get_ports -quiet $pattern]
        if {[llength $found] == 0} {
            puts "FAIL no port matches $pattern"
            exit 1
        }
        lappend ports {*}$found
    }
    set paths [find_timing_paths -$side $ports -path_delay max -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts "FAIL no timed path $side the $name ports"
        exit 1
    }
    set path [lindex $paths 0]
    lappend rows [format "PORTS %-14s %-4s %8.1f  %s -> %s" $name $side [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set report [open $report_file w]
puts $report "PORTS worst setup slack of the paths at each port group, SS, func, with the 5% derates"
puts $report "PORTS parasitics [file tail $::env(CHECK_SPEF)], design [file tail $::env(CHECK_DB)]"
puts $report "PORTS group           side  slack ps  startpoint -> endpoint"
foreach row $rows {
    puts $report $row
}
close $report
foreach row $rows {
    puts $row
}
puts "REPORT WRITTEN $report_file"
