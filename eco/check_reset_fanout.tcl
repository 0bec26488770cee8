source flow/settings.tcl

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $::env(CHECK_DB)
if {[info exists ::env(CHECK_FAULT)]} {
    source $::env(CHECK_FAULT)
}
set block [ord::get_db_block]

# EXPECTED FAN-OUT
# Each reset pin reaches the first stages of its synchronizers and, through buffers and
# gates, its domain's valid and ready ports, and nothing else.
set expected {
    rst_core_n {{u_rst_core.stage1*} {pix_tready ref_tready dec_tvalid rec_tvalid}}
    rst_ctrl_n {{u_rst_ctrl.stage1*} {cfg_awready cfg_wready cfg_bvalid cfg_arready cfg_rvalid cfg_irq}}
}

# CELL FUNCTIONS
# An output's Liberty function as a Tcl expression over the array value.
set functions {}
proc output_function {master output} {
    global functions
    if {![dict exists $functions $master/$output]} {
        set function ""
        set lib_pin [get_lib_pins -quiet $master/$output]
        if {$lib_pin ne ""} {
            set function [get_property $lib_pin function]
        }
        regsub -all {[A-Za-z_][A-Za-z0-9_]*} $function {$value(&)} function
        dict set functions $master/$output [string map {* && + ||} $function]
    }
    return [dict get $functions $master/$output]
}

# The level that the held nets force on an output whatever its other inputs are, or
# nothing.
proc forced_level {output held} {
    set inst [$output getInst]
    set function [output_function [[$inst getMaster] getName] [[$output getMTerm] getName]]
    if {$function eq ""} {
        return ""
    }
    set free {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set name [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net ne "NULL" && [dict exists $held [$net getName]]} {
            set value($name) [dict get $held [$net getName]]
        } else {
            lappend free $name
        }
    }
    set levels {}
    for {set combination 0} {$combination < (1 << [llength $free])} {incr combination} {
        for {set bit 0} {$bit < [llength $free]} {incr bit} {
            set value([lindex $free $bit]) [expr {($combination >> $bit) & 1}]
        }
        lappend levels [expr $function]
    }
    set levels [lsort -unique $levels]
    if {[llength $levels] == 1} {
        return $levels
    }
    return ""
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

set failures 0
foreach {pin expectation} $expected {
    lassign $expectation synchronizers ports

    # FORWARD CONE
    set pin_net [[$block findBTerm $pin] getNet]
    set pending [list $pin_net]
    set seen {}
    set cone_cells {}
    set registers {}
    set reached {}
    while {[llength $pending]} {
        set pending [lassign $pending net]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend reached [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isSequential]} {
                lappend registers [$inst getName]
                continue
            }
            lappend cone_cells $inst
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }

    foreach register $registers {
        set known 0
        foreach pattern $synchronizers {
            if {[string match $pattern $register]} {
                set known 1
            }
        }
        if {!$known} {
            puts "FAIL $pin reaches register $register"
            incr failures
        }
    }
    foreach pattern $synchronizers {
        if {[lsearch -glob $registers $pattern] < 0} {
            puts "FAIL $pin reaches no register $pattern"
            incr failures
        }
    }
    if {[lsort $reached] ne [lsort $ports]} {
        puts "FAIL $pin reaches the ports [lsort $reached], not [lsort $ports]"
        incr failures
    }

    # LEVELS WHILE THE PIN IS LOW
    # Both pins are active low. The nets of the cone that the low pin holds at a constant
    # are found by passes over its cells until none is added.
    set held [dict create [$pin_net getName] 0]
    set cone_cells [lsort -unique $cone_cells]
    set added 1
    while {$added} {
        set added 0
        foreach inst $cone_cells {
            foreach output [$inst getITerms] {
                if {![$output isOutputSignal] || [$output getNet] eq "NULL"
                    || [dict exists $held [[$output getNet] getName]]} {
                    continue
                }
                set level [forced_level $output $held]
                if {$level ne ""} {
                    dict set held [[$output getNet] getName] $level
                    set added 1
                }
            }
        }
    }

    # GATES OF EACH PORT
    # A gate is a cell whose output the low pin holds while an input of it is not held,
    # so it masks the register side. The walk back from the port stops at gates, and any
    # register, memory or other input it reaches is a path that the pin does not mask.
    set pin_gates {}
    foreach port $ports {
        set port_gates {}
        set pending [list [[$block findBTerm $port] getNet]]
        set visited {}
        while {[llength $pending]} {
            set pending [lassign $pending net]
            if {[dict exists $visited [$net getName]]} {
                continue
            }
            dict set visited [$net getName] 1
            foreach bterm [$net getBTerms] {
                if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ne $pin} {
                    puts "FAIL $port is reached from input [$bterm getName] with no gate on the $pin path"
                    incr failures
                }
            }
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                set inst [$driver getInst]
                set master [$inst getMaster]
                if {[$master isBlock]} {
                    puts "FAIL $port is reached from memory [$inst getName] with no gate on the $pin path"
                    incr failures
                    continue
                }
                if {[$master isSequential]} {
                    puts "FAIL $port is reached from register [$inst getName] with no gate on the $pin path"
                    incr failures
                    continue
                }
                set inputs [input_nets $inst]
                set free [lmap input $inputs {expr {[dict exists $held [$input getName]] ? [continue] : $input}}]
                if {[dict exists $held [$net getName]] && [llength $free]} {
                    lappend port_gates [$inst getName]
                    continue
                }
                lappend pending {*}$inputs
            }
        }
        if {![llength $port_gates]} {
            puts "FAIL $port has no gate of $pin"
            incr failures
        }
        puts "RESET $pin $port: [llength $port_gates] gates ([lsort $port_gates])"
        lappend pin_gates {*}$port_gates
    }
    set pin_gates [lsort -unique $pin_gates]
    puts "RESET $pin: [llength $registers] registers ([lsort $registers]), [llength $reached] ports through [llength $pin_gates] gates, [dict size $seen] nets"
}

if {$failures} {
    puts "CHECK FAILED: $failures findings"
    exit 1
}
puts "CHECK PASSED"
