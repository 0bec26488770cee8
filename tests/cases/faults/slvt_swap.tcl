# Deliberate test bug: every second LVT cell that has an SLVT twin is swapped to it, far
# past the SLVT share that the area check allows.
set db [ord::get_db]
set turn 0
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {![string match *_ASAP7_75t_L $name] || [$inst isDoNotTouch] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    }
    set twin [$db findMaster [string range $name 0 end-1]SL]
    if {$twin ne "NULL" && [incr turn] % 2} {
        $inst swapMaster $twin
    }
}
