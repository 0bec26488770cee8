source flow/settings.tcl

read_db $build/7_place.odb

# The RTL ties the scan outputs low and the chains drive them, so the equivalence check
# compares both designs without them.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        odb::dbBTerm_destroy $bterm
    }
}
write_verilog $::env(NETLIST_OUT)
