# Deliberate test bug for the reset fan-out check on a layout whose reset gates come from
# synthesis: rec_tvalid's gate is taken out and its register-side input drives the gate's
# loads, so rec_tvalid is reached from its register with no gate of rst_core_n.
set block [ord::get_db_block]

# Nets that rst_core_n reaches through logic.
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

# Back from the port, the gate is the first cell with inputs both in that fan-out and
# outside it.
set gate ""
set pending [list [[$block findBTerm rec_tvalid] getNet]]
while {$gate eq "" && [llength $pending]} {
    set pending [lassign $pending net]
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
            continue
        }
        set inside {}
        set outside {}
        foreach input [[$driver getInst] getITerms] {
            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                continue
            }
            if {[dict exists $reached [[$input getNet] getName]]} {
                lappend inside [$input getNet]
            } else {
                lappend outside [$input getNet]
            }
        }
        if {[llength $inside] && [llength $outside]} {
            set gate [$driver getInst]
            set gated_net $net
        } else {
            lappend pending {*}$inside
        }
    }
}
if {$gate eq ""} {
    error "no gate found between rst_core_n and rec_tvalid"
}
if {[llength $outside] != 1 || [llength [$gated_net getBTerms]]} {
    error "[$gate getName] is not a two-sided gate in front of a cell"
}

# REMOVAL
# The port buffers and some nets are held under dont_touch, which odb enforces on rewiring.
set gate_name [$gate getName]
set loads [lmap load [$gated_net getITerms] {expr {[$load getInst] eq $gate ? [continue] : $load}}]
$gate setDoNotTouch 0
$gated_net setDoNotTouch 0
[lindex $outside 0] setDoNotTouch 0
odb::dbInst_destroy $gate
foreach load $loads {
    [$load getInst] setDoNotTouch 0
    $load disconnect
    $load connect [lindex $outside 0]
}
odb::dbNet_destroy $gated_net
puts "FAULT removed $gate_name"
