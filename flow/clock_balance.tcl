# PORT REGISTERS' MEAN CLOCK ARRIVAL
# A clock's registers on the interfaces' port paths, and their mean clock arrival
# midway between early and late. With both corners loaded the early figure is the fast
# corner's and the late one the slow corner's, so the mean is only compared with the same
# figure on another layout.
proc register_clock_pin {pin} {
    foreach candidate [get_pins -of_objects [get_property $pin instance] -filter "direction == input"] {
        if {[sta::is_clock $candidate]} {
            return $candidate
        }
    }
    return ""
}
proc port_mean_arrival {{clock clk_core}} {
    set interfaces {pix_* ref_* dec_* rec_* cfg_*}
    set found [dict create]
    foreach path [find_timing_paths -from [get_ports -filter "direction == input" $interfaces] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 1] {
        lappend ends [get_property $path endpoint]
    }
    foreach path [find_timing_paths -to [get_ports -filter "direction == output" $interfaces] -path_delay max \
                      -group_path_count 100000 -endpoint_path_count 100] {
        lappend ends [get_property $path startpoint]
    }
    foreach end $ends {
        if {![get_property $end is_port]} {
            set pin [register_clock_pin $end]
            if {$pin ne "" && [get_name [get_property $pin clocks]] eq $clock} {
                dict set found [get_full_name $pin] $pin
            }
        }
    }
    set sum 0.0
    dict for {name pin} $found {
        set sum [expr {$sum + ([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}]
    }
    expr {$sum / [dict size $found]}
}
