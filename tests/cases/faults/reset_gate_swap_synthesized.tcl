# Deliberate test bug for the reset fan-out check on a layout whose reset gates come from
# synthesis: the gate input by which rst_core_n reaches rec_tvalid takes the control reset
# instead, so rec_tvalid no longer falls with rst_core_n.
set block [ord::get_db_block]

# Nets that rst_core_n reaches through logic, as the check traces them.
set reached [dict create]
set pending [list [[$block findBTerm rst_core_n] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    if {[dict exists $reached [$net getName]]} {
        continue
    }
    dict set reached [$net getName] 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![[$inst getMaster] isSequential]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
}

# Back from the port, the gate is the first cell with one input in that fan-out and one
# outside it.
set gate_input ""
set pending [list [[$block findBTerm rec_tvalid] getNet]]
while {$gate_input eq "" && [llength $pending]} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set inputs {}
        foreach input [[$iterm getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                lappend inputs $input
            }
        }
        set inside [lmap input $inputs {expr {[dict exists $reached [[$input getNet] getName]] ? $input : [continue]}}]
        if {[llength $inside] && [llength $inside] < [llength $inputs]} {
            set gate_input [lindex $inside 0]
        } else {
            foreach input $inside {
                lappend pending [$input getNet]
            }
        }
    }
}
if {$gate_input eq ""} {
    error "no gate found between rst_core_n and rec_tvalid"
}
$gate_input disconnect
$gate_input connect [[$block findBTerm rst_ctrl_n] getNet]
