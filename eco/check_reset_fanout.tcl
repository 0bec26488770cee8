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
# Each reset pin reaches the first stages of its synchronizers and, through the ECO's
# buffers and gates, its domain's valid and ready ports, and nothing else.
set expected {
    rst_core_n {{u_rst_core.stage1*} {pix_tready ref_tready dec_tvalid rec_tvalid}}
    rst_ctrl_n {{u_rst_ctrl.stage1* u_rst_tag.stage1*} {cfg_awready cfg_wready cfg_bvalid cfg_arready cfg_rvalid cfg_irq}}
}

set failures 0
foreach {pin expectation} $expected {
    lassign $expectation synchronizers ports
    set pending [list [[$block findBTerm $pin] getNet]]
    set seen {}
    set registers {}
    set reached {}
    set gates 0
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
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
            if {[string match eco_gate_* [$inst getName]]} {
                incr gates
            }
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
    puts "RESET $pin: [llength $registers] registers ([lsort $registers]), [llength $reached] ports through $gates gates, [dict size $seen] nets"
}

if {$failures} {
    puts "CHECK FAILED: $failures findings"
    exit 1
}
puts "CHECK PASSED"
