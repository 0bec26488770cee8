source flow/settings.tcl

set report_file $::env(REPORT)
file delete -force $report_file

# CORNER
# Setup is read at SS and hold at FF, each with its own libraries and parasitics.
set corner $::env(PORT_CORNER)
if {$corner eq "ss"} {
    set libs $slow_libs
    set delay max
    set check setup
} elseif {$corner eq "ff"} {
    set libs $fast_libs
    set delay min
    set check hold
} else {
    puts "FAIL corner $corner is neither ss nor ff"
    exit 1
}
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
set ::scan_en_free 0
read_sdc constraints/pau_func.sdc
read_spef $::env(CHECK_SPEF)

# PORT GROUPS
# Each row is one interface. The constraints give its ports the budgets of the
# specification as input and output delays, and the row gives the worst slack of a path
# that starts at one of its inputs and of one that ends at one of its outputs, with the
# 5% derates. An interface with no timed path on a side fails the report. The scan ports
# are timed in the shift mode and are left to the sign-off.
set groups {
    {pix_ {pix_tdata* pix_tvalid pix_tuser pix_tlast} {pix_tready}}
    {ref_ {ref_tdata* ref_tvalid ref_tuser* ref_tlast} {ref_tready}}
    {dec_ {dec_tready} {dec_tdata* dec_tvalid dec_tuser* dec_tlast}}
    {rec_ {rec_tready} {rec_tdata* rec_tvalid rec_tlast}}
    {cfg_ {cfg_aw* cfg_w* cfg_ar* cfg_bready cfg_rready}
          {cfg_awready cfg_wready cfg_b* cfg_arready cfg_r* cfg_irq}}
}

# The prefix serves the report's known-bad input only.
set prefix [expr {[info exists ::env(PORT_PREFIX)] ? $::env(PORT_PREFIX) : ""}]

proc ports_of {patterns} {
    set ports {}
    foreach pattern $patterns {
        set pattern "$::prefix$pattern"
        set found [get_ports -quiet $pattern]
        if {[llength $found] == 0} {
            puts "FAIL no port matches $pattern"
            exit 1
        }
        lappend ports {*}$found
    }
    return $ports
}

proc worst {side ports name} {
    set paths [find_timing_paths -$side $ports -path_delay $::delay -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        puts "FAIL no timed path $side the $name ports"
        exit 1
    }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

set rows {}
foreach group $groups {
    lassign $group name inputs outputs
    lassign [worst from [ports_of $inputs] $name] in_slack in_start in_end
    lassign [worst to [ports_of $outputs] $name] out_slack out_start out_end
    lappend rows [format "PORTS %-5s %8.1f %8.1f  %s -> %s; %s -> %s" $name $in_slack $out_slack \
        $in_start $in_end $out_start $out_end]
}

set report [open $report_file w]
puts $report "PORTS worst $check slack at each interface, [string toupper $corner], func, with the 5% derates"
puts $report "PORTS parasitics [file tail $::env(CHECK_SPEF)], design [file tail $::env(CHECK_DB)]"
puts $report "PORTS iface    input   output  worst input path; worst output path"
foreach row $rows {
    puts $report $row
}
close $report
foreach row $rows {
    puts $row
}
puts "REPORT WRITTEN $report_file"
