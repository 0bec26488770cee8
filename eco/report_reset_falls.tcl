source flow/settings.tcl

define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
read_sdc $sdc_file
read_spef -corner slow $::env(CHECK_SPEF_SS)
read_spef -corner fast $::env(CHECK_SPEF_FF)

# FALLS FROM THE RESET PINS
# Arrival at each gated port from its pin, with the pin's input delay of 0, and the slack
# against the bound of one period of the domain's clock.
set report [open $::env(REPORT) w]
puts $report [format "%-11s %-12s %9s %9s %9s" pin port "SS (ps)" "FF (ps)" "slack SS"]
set ports {
    rst_core_n {pix_tready ref_tready dec_tvalid rec_tvalid}
    rst_ctrl_n {cfg_awready cfg_wready cfg_bvalid cfg_arready cfg_rvalid cfg_irq}
}
set count 0
foreach {pin outputs} $ports {
    foreach port $outputs {
        set slow [find_timing_paths -from [get_ports $pin] -to [get_ports $port] -path_delay max -corner slow]
        set fast [find_timing_paths -from [get_ports $pin] -to [get_ports $port] -path_delay max -corner fast]
        if {$slow eq "" || $fast eq ""} {
            puts "FAIL no path from $pin to $port"
            exit 1
        }
        set line [format "%-11s %-12s %9.1f %9.1f %9.1f" $pin $port [get_property $slow arrival] \
            [get_property $fast arrival] [get_property $slow slack]]
        puts $report $line
        puts "FALL $line"
        incr count
    }
}
close $report
puts "REPORT WRITTEN: $count falls"
