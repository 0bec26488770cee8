source flow/settings.tcl

read_db $build/1_floorplan.odb
set db [ord::get_db]
set block [ord::get_db_block]

# SCAN FLOPS
# The kit's scan flop has no twin that the resizer can swap to, so each flop is rebuilt
# under its own name with the same nets, and its scan enable joins scan_en. The scan
# inputs stay open until the chains are stitched after global placement.
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_(\w+)$} $master_name -> plain flavour]} {
        continue
    }
    set scan_master [$db findMaster [dict get $scan_cells $plain]_ASAP7_75t_$flavour]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}

# Every register must now be a scan flop.
set left 0
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
        puts "SCAN not a scan flop: [$inst getName] [[$inst getMaster] getName]"
        incr left
    }
}
puts "SCAN $swapped flops swapped, $left left"
if {$left} {
    error "registers without a scan twin remain"
}

write_db $build/2_scan.odb
