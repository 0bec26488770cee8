source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# ECO CELLS AND NETS
# From each reset root the buffered nets are followed to the gates; the cells on them are
# drawn in one colour and their wires in another.
set roots {}
foreach inst [$block getInsts] {
    if {[string match eco_rst_* [$inst getName]]} {
        lappend roots $inst
    }
}
if {[llength $roots] != 4} {
    puts "FAIL [llength $roots] reset roots found, not 4"
    exit 1
}
set cells {}
set nets {}
set pending $roots
while {[llength $pending]} {
    set inst [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[lsearch -exact $cells [$inst getName]] >= 0} {
        continue
    }
    lappend cells [$inst getName]
    if {[string match eco_gate_* [$inst getName]]} {
        lappend nets [[[$inst findITerm Y] getNet] getName]
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
            lappend nets [$net getName]
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend pending [$load getInst]
                }
            }
        }
    }
}
set gates [llength [lsearch -all $cells eco_gate_*]]
if {$gates != 10} {
    puts "FAIL $gates gates reached from the reset roots, not 10"
    exit 1
}
foreach name $cells {
    gui::highlight_inst $name 1
}
foreach name [lsort -unique $nets] {
    gui::highlight_net $name 0
}
puts "PICTURE [llength $cells] cells ($gates gates) and [llength [lsort -unique $nets]] nets of the ECO"

# LEGEND
set resolution 0.25
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set x [expr {$width + 12 * $resolution}]
set y [expr {$height - 20 * $resolution}]
add_label -position [list $x $y] -anchor "left center" -color yellow -size 14 "reset gates and buffers"
add_label -position [list $x [expr {$y - 24 * $resolution}]] -anchor "left center" -color green -size 14 "their nets"

gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Labels" visible true
save_image -area [list 0 0 [expr {$width + 300 * $resolution}] $height] -resolution $resolution $::env(PICTURE)
exit
