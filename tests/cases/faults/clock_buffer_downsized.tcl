# Deliberate test bug: the leaf buffer of the core clock tree that drives the most clock
# pins is cut down to the smallest buffer, on the database as read (nothing is written
# back), so that the slew at its loads breaks the clock limit.
set db [ord::get_db]
set chosen ""
set most 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![string match clkbuf_leaf_*_clk_core [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set loads [llength [[$iterm getNet] getITerms]]
            if {$loads > $most} {
                set most $loads
                set chosen $inst
            }
        }
    }
}
if {$chosen eq ""} {
    error "no leaf buffer of the core clock tree found"
}
puts "FAULT [$chosen getName] ([[$chosen getMaster] getName], [expr {$most - 1}] loads) cut down to BUFx2_ASAP7_75t_L"
$chosen swapMaster [$db findMaster BUFx2_ASAP7_75t_L]
