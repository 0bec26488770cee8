# RELEASE PINS
# Every signal pin takes the layer, rectangle and placement status that it has in the
# release's placed DEF, so that the chip can take either layout in the same slot.
set tech [[ord::get_db] getTech]
set def_file [open $pin_source]
set def_text [read $def_file]
close $def_file
if {![regexp {UNITS DISTANCE MICRONS ([0-9]+) ;} $def_text -> def_units]} {
    error "no distance units in $pin_source"
}
if {![regexp {\nPINS [0-9]+ ;(.*?)\nEND PINS} $def_text -> pin_text]} {
    error "no PINS section in $pin_source"
}
set scale [expr {double($units) / $def_units}]

set copied 0
foreach entry [split $pin_text ";"] {
    if {![regexp {^\s*- (\S+) \+ NET} $entry -> name] || [string match {*+ SPECIAL*} $entry]} {
        continue
    }
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer_name x1 y1 x2 y2]
        || ![regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $entry -> status x y orient]} {
        error "pin $name in $pin_source has no single placed rectangle"
    }
    if {$orient ne "N"} {
        error "pin $name in $pin_source has orientation $orient"
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pin $name of the release is not a port of this design"
    }
    foreach old [$bterm getBPins] {
        odb::dbBPin_destroy $old
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer_name] \
        [expr {round(($x + $x1) * $scale)}] [expr {round(($y + $y1) * $scale)}] \
        [expr {round(($x + $x2) * $scale)}] [expr {round(($y + $y2) * $scale)}]
    # The database calls a fixed pin firm.
    $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
    incr copied
}

# Every signal port must have been copied.
set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
        if {[llength [$bterm getBPins]] == 0} {
            error "port [$bterm getName] has no pin in $pin_source"
        }
    }
}
puts "PINS $copied of $signal_ports signal pins copied from $pin_source"
if {$copied != $signal_ports} {
    error "copied $copied pins for $signal_ports signal ports"
}
