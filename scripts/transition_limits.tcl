# TRANSITION LIMITS AS THE TIMER READS THEM
# read_transition_limits FILE reads the constraints' transition limits into the timer
# and returns what they set, as a dict: clock_path and data_path map each clock to its
# figure, design holds the figure set on the whole design. The figures are recorded on
# the way into the timer, so that a check judges by the constraints and not by a figure
# typed a second time. A limit that names no clock, or a form this reader does not know,
# stops the session.
proc read_transition_limits {file} {
    set ::transition_limits [dict create clock_path {} data_path {} design {}]
    rename ::set_max_transition ::transition_limits_timer_command
    proc ::set_max_transition {args} {
        set path design
        set words {}
        foreach word $args {
            switch -- $word {
                -clock_path { set path clock_path }
                -data_path { set path data_path }
                -rise - -fall { error "set_max_transition $args: a limit by edge is not read here" }
                default { lappend words $word }
            }
        }
        if {[llength $words] != 2} {
            error "set_max_transition $args: expected a figure and one object list"
        }
        lassign $words figure objects
        if {$path eq "design"} {
            dict set ::transition_limits design $figure
        } else {
            set clocks [get_clocks -quiet $objects]
            if {[llength $clocks] == 0} {
                error "set_max_transition $args: names no clock"
            }
            foreach clock $clocks {
                dict set ::transition_limits $path [get_name $clock] $figure
            }
        }
        ::transition_limits_timer_command {*}$args
    }
    try {
        read_sdc $file
    } finally {
        rename ::set_max_transition {}
        rename ::transition_limits_timer_command ::set_max_transition
    }
    return $::transition_limits
}
