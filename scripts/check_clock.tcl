source flow/settings.tcl

set corner $::env(CHECK_CORNER)
set parasitics $::env(CHECK_SPEF)
set insertion_limit [dict create clk_core $::env(INSERTION_CORE_PS) clk_ctrl $::env(INSERTION_CTRL_PS)]
set skew_limit $::env(CLOCK_SKEW_PS)

# REPORT FILE
# With REPORT set, the table is also written there, but only once every section is in.
set report_lines {}
proc show {line} {
    puts $line
    lappend ::report_lines $line
}
if {[info exists ::env(REPORT)]} {
    file delete -force $::env(REPORT)
}

# One corner a session, so that each view keeps its own parasitics and delays.
foreach flavour {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(CHECK_DB)
# A known-bad input may edit the database as read; nothing is written back.
if {[info exists ::env(CHECK_FAULT)]} {
    source $::env(CHECK_FAULT)
}

# MODE
# The tree and its slews are judged in both modes; the port registers' balance, which
# follows the functional port budgets, in func alone.
set mode [expr {[info exists ::env(CHECK_MODE)] ? $::env(CHECK_MODE) : "func"}]
if {$mode ni {func shift}} {
    puts "FAIL mode $mode is neither func nor shift"
    exit 1
}
set ::clock_tree_built 1
read_sdc constraints/pau_$mode.sdc
# The clock limit comes from the constraints as the timer reads them.
source scripts/transition_limits.tcl
set transition_limits [read_transition_limits constraints/pau_transition.sdc]
foreach clock {clk_core clk_ctrl} {
    if {![dict exists $transition_limits clock_path $clock]} {
        puts "FAIL the constraints set no clock path transition limit on $clock"
        exit 1
    }
}

# PARASITICS
# Placement estimates serve only a trial tree without routes, and every line says so.
if {$parasitics eq "placement"} {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set source "placement estimate, not extracted"
} else {
    read_spef $parasitics
    set source "extracted, [file tail $parasitics]"
}

# The limits bind the tree itself, so the 5% derates of the constraints are taken off
# here. They are reported beside it, since the timing checks see the derated figures.
set derated_latest [dict create]
foreach clock {clk_core clk_ctrl} {
    set latest 0.0
    foreach pin [all_registers -clock_pins -clock $clock] {
        set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
    dict set derated_latest $clock $latest
}
unset_timing_derate

# SINKS
# Register clock pins come from the timer. The memories' clock pins are found by their
# masters' signal type too, since the timer does not count a write clock without a timing
# check as a register clock. The database escapes brackets in names and the timer does not.
set block [ord::get_db_block]
set macro_pins {}
set macros [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    dict set macros [string map {\\ ""} [$inst getName]] 1
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *clk [[$iterm getMTerm] getName]]} {
            lappend macro_pins [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
        }
    }
}
if {[llength $macro_pins] == 0} {
    puts "FAIL no memory clock pins found"
    exit 1
}

set failures 0
set sinks [dict create]
foreach clock {clk_core clk_ctrl} {
    foreach pin [all_registers -clock_pins -clock $clock] {
        if {[dict exists $macros [get_full_name [get_property $pin instance]]]} {
            continue
        }
        dict lappend sinks $clock.registers $pin
    }
}
foreach pin $macro_pins {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
        puts "FAIL memory clock pin [get_full_name $pin] is on [llength $clocks] clocks"
        incr failures
        continue
    }
    dict lappend sinks [get_name $clocks].macros $pin
}

# MEASURE
proc spread {pins} {
    set earliest 1e9
    set latest -1e9
    foreach pin $pins {
        set early [get_property $pin arrival_min_rise]
        set late [get_property $pin arrival_max_rise]
        if {abs($early) > 1e6 || abs($late) > 1e6} {
            puts "FAIL [get_full_name $pin] has no clock arrival"
            incr ::failures
            continue
        }
        set earliest [expr {min($earliest, $early)}]
        set latest [expr {max($latest, $late)}]
    }
    list [llength $pins] $earliest $latest
}

show "CLOCK corner $corner, mode $mode, parasitics $source, design $::env(CHECK_DB)"
show "CLOCK judged on the register and memory clock pins together, in ps, without derates"
show [format "CLOCK %-9s %-10s %6s %9s %9s %7s %10s %7s %s" clock sinks count earliest latest skew insertion skew ""]
show [format "CLOCK %-9s %-10s %6s %9s %9s %7s %10s %7s %s" "" "" "" "" "" "" limit limit result]
set all_sinks {}
foreach clock {clk_core clk_ctrl} {
    set pins {}
    foreach group {registers macros} {
        if {[dict exists $sinks $clock.$group]} {
            set group_pins [dict get $sinks $clock.$group]
            lappend pins {*}$group_pins
            lassign [spread $group_pins] count earliest latest
            show [format "CLOCK %-9s %-10s %6d %9.1f %9.1f %7.1f" $clock $group $count $earliest $latest [expr {$latest - $earliest}]]
        }
    }
    if {![dict exists $sinks $clock.registers]} {
        puts "FAIL no register clock pins on $clock"
        incr failures
    }
    lappend all_sinks {*}$pins
    lassign [spread $pins] count earliest latest
    set skew [expr {$latest - $earliest}]
    set result PASS
    if {$latest > [dict get $insertion_limit $clock] || $skew > $skew_limit} {
        set result FAIL
        incr failures
    }
    show [format "CLOCK %-9s %-10s %6d %9.1f %9.1f %7.1f %10.0f %7.0f %s" $clock judged $count $earliest $latest $skew \
        [dict get $insertion_limit $clock] $skew_limit $result]
}
lassign [spread $all_sinks] count earliest latest
set skew [expr {$latest - $earliest}]
set result [expr {$skew > $skew_limit ? "FAIL" : "PASS"}]
if {$result eq "FAIL"} {
    incr failures
}
show [format "CLOCK %-9s %-10s %6d %9.1f %9.1f %7.1f %10s %7.0f %s" between judged $count $earliest $latest $skew "" $skew_limit $result]
# The insertion counts from the clock edge at the driving cell outside the port, as the
# timer sees it. The arrival at the tree's first input shows that share.
foreach clock {clk_core clk_ctrl} {
    set root 0.0
    foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $clock]]] {
        set root [expr {max($root, [get_property $pin arrival_max_rise])}]
    }
    show [format "CLOCK %s arrival at the tree's first input %.1f ps, with the 5%% derates latest sink %.1f ps" \
        $clock $root [dict get $derated_latest $clock]]
}

# CLOCK SLEW
# The slew at every pin of each clock network, found by walking back from each of the
# clock's sinks through its drivers (buffers, inverters, clock gates) to the port, is
# judged at this corner against the clock path limit that the constraints set on that
# clock. The net from each clock port to its first buffer takes its slew from the chip's
# driver, which the constraints model as a BUFx2; it is judged too and shown apart.
proc clock_networks {pins} {
    set clock_nets [dict create]
    set port_nets [dict create]
    foreach pin $pins {
        set net [get_nets -quiet -of_objects $pin]
        while {$net ne "" && ![dict exists $clock_nets [get_full_name $net]] && ![dict exists $port_nets [get_full_name $net]]} {
            set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
            if {$driver eq ""} {
                dict set port_nets [get_full_name $net] $net
                break
            }
            dict set clock_nets [get_full_name $net] $net
            set net ""
            foreach input [get_pins -of_objects [get_property $driver instance] -filter "direction == input"] {
                if {[sta::is_clock $input]} {
                    set net [get_nets -quiet -of_objects $input]
                }
            }
        }
    }
    list $clock_nets $port_nets
}
proc judge_slew {nets limit} {
    set count 0
    set over 0
    set worst 0.0
    set where ""
    set overs {}
    dict for {name net} $nets {
        set pins [get_pins -quiet -of_objects $net]
        set ports [get_ports -quiet -of_objects $net]
        foreach pin [concat $pins $ports] {
            incr count
            set slew [get_property $pin slew_max]
            if {$slew > $worst} {
                set worst $slew
                set where [get_full_name $pin]
            }
            if {$slew > $limit} {
                incr over
                lappend overs [format "%s %.1f" [get_full_name $pin] $slew]
            }
        }
    }
    list $count $over $worst $where $overs
}
show [format "CLOCK %-9s %-10s %6s %6s %9s %7s %s" clock pins count over "worst ps" limit "result, worst pin"]
foreach clock {clk_core clk_ctrl} {
    set pins {}
    foreach group {registers macros} {
        if {[dict exists $sinks $clock.$group]} {
            lappend pins {*}[dict get $sinks $clock.$group]
        }
    }
    lassign [clock_networks $pins] clock_nets port_nets
    set limit [dict get $transition_limits clock_path $clock]
    if {[dict size $clock_nets] == 0 || [dict size $port_nets] != 1 || [lindex [dict keys $port_nets] 0] ne $clock} {
        puts "FAIL $clock network not found: [dict size $clock_nets] nets, port nets [dict keys $port_nets]"
        incr failures
        continue
    }
    foreach {part nets} [list tree $clock_nets "port net" $port_nets] {
        lassign [judge_slew $nets $limit] count over worst where overs
        set result [expr {$over ? "FAIL" : "PASS"}]
        if {$over} {
            incr failures
        }
        show [format "CLOCK %-9s %-10s %6d %6d %9.1f %7s %s, %s" $clock $part $count $over $worst $limit $result $where]
        foreach line [lrange $overs 0 19] {
            show "CLOCK $clock $part over the limit: $line"
        }
    }
}

# CLOCK BALANCE
# The chip balances its partners' clocks to the mean arrival at the registers on our port
# paths, midway between early and late. Where a reference is given for the corner, each
# clock's mean must stay within the tolerance of it. The mean over every register, which
# the port budgets count from, is shown beside it.
proc clock_pin_of {pin} {
    set inst [get_property $pin instance]
    foreach candidate [get_pins -of_objects $inst -filter "direction == input"] {
        if {[sta::is_clock $candidate]} {
            return $candidate
        }
    }
    return ""
}
proc midway {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

if {$mode ne "func"} {
    show "CLOCK port registers' mean arrival: judged in func only, whose port budgets it follows"
} else {
    set interfaces {pix_* ref_* dec_* rec_* cfg_*}
    set port_clock_pins [dict create]
    set inputs [get_ports -filter "direction == input" $interfaces]
    set outputs [get_ports -filter "direction == output" $interfaces]
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        if {![get_property $end is_port]} {
            set pin [clock_pin_of $end]
            if {$pin ne ""} {
                dict set port_clock_pins [get_full_name $pin] $pin
            }
        }
    }
    foreach path [find_timing_paths -to $outputs -path_delay max -group_path_count 100000 -endpoint_path_count 100] {
        set start [get_property $path startpoint]
        if {![get_property $start is_port]} {
            set pin [clock_pin_of $start]
            if {$pin ne ""} {
                dict set port_clock_pins [get_full_name $pin] $pin
            }
        }
    }

    show [format "CLOCK %-9s %-22s %6s %9s %9s %9s %s" clock "mean arrival" count mean reference tolerance result]
    foreach clock {clk_core clk_ctrl} {
        set register_pins [dict get $sinks $clock.registers]
        set names [dict create]
        foreach pin $register_pins {
            dict set names [get_full_name $pin] 1
        }
        set port_pins {}
        dict for {name pin} $port_clock_pins {
            if {[dict exists $names $name]} {
                lappend port_pins $pin
            }
        }
        set all_mean [expr {[tcl::mathop::+ {*}[lmap pin $register_pins {midway $pin}]] / [llength $register_pins]}]
        show [format "CLOCK %-9s %-22s %6d %9.1f" $clock "every register" [llength $register_pins] $all_mean]
        if {[llength $port_pins] == 0} {
            puts "FAIL no port registers found on $clock"
            incr failures
            continue
        }
        set port_mean [expr {[tcl::mathop::+ {*}[lmap pin $port_pins {midway $pin}]] / [llength $port_pins]}]
        set variable CLOCK_MEAN_[string toupper [string range $clock 4 end]]_PS
        if {[info exists ::env($variable)]} {
            set reference $::env($variable)
            set tolerance $::env(CLOCK_MEAN_TOLERANCE_PS)
            set result [expr {abs($port_mean - $reference) > $tolerance ? "FAIL" : "PASS"}]
            if {$result eq "FAIL"} {
                incr failures
            }
            show [format "CLOCK %-9s %-22s %6d %9.1f %9.1f %9.1f %s" $clock "port registers" [llength $port_pins] \
                $port_mean $reference $tolerance $result]
        } else {
            show [format "CLOCK %-9s %-22s %6d %9.1f %9s %9s %s" $clock "port registers" [llength $port_pins] \
                $port_mean - - "not judged"]
        }
    }
}

if {$failures} {
    puts "CHECK FAILED: $failures findings at $corner in $mode"
    exit 1
}
show "CHECK PASSED: clock insertion, skew and slew at $corner in $mode"
if {[info exists ::env(REPORT)]} {
    set out [open $::env(REPORT) w]
    puts $out [join $report_lines \n]
    close $out
}
