source flow/settings.tcl

set report_file $::env(REPORT)
file delete -force $report_file

# SS only, the corner of the targets. A flavour left out of LEAKAGE_FLAVOURS has no
# library, which must fail the report rather than count as no leakage.
set flavours {LVT SLVT}
if {[info exists ::env(LEAKAGE_FLAVOURS)]} {
    set flavours $::env(LEAKAGE_FLAVOURS)
}
foreach flavour $flavours {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_db $::env(CHECK_DB)
set ::clock_tree_built 1
set ::scan_en_free 0
read_sdc constraints/pau_func.sdc

# LEAKAGE BY FLAVOUR
# The timer's leakage of each instance, at the library's default state. Taps, fillers and
# decaps have no timing model in the kit and are left out.
set block [ord::get_db_block]
set corner [sta::cmd_corner]
set sums [dict create LVT {0 0.0} SLVT {0 0.0} memories {0 0.0}]
set missing 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
        set kind memories
    } elseif {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
        continue
    } elseif {[string match *_ASAP7_75t_SL $name]} {
        set kind SLVT
    } elseif {[string match *_ASAP7_75t_L $name]} {
        set kind LVT
    } else {
        puts "FAIL [$inst getName] is a $name, of no known flavour"
        incr missing
        continue
    }
    set cell [get_cells -quiet [string map {\\ ""} [$inst getName]]]
    if {$cell eq "" || [get_lib_cells -quiet -of_objects $cell] eq ""} {
        incr missing
        if {$missing <= 5} {
            puts "FAIL [$inst getName] ($name) has no timing library"
        }
        continue
    }
    set leakage [lindex [sta::instance_power $cell $corner] 2]
    lassign [dict get $sums $kind] count total
    dict set sums $kind [list [incr count] [expr {$total + $leakage}]]
}
if {$missing} {
    puts "FAIL $missing instances without a library or flavour"
    exit 1
}

set total 0.0
dict for {kind entry} $sums {
    set total [expr {$total + [lindex $entry 1]}]
}
set report [open $report_file w]
puts $report "Leakage at SS by cell flavour, default states, design $::env(CHECK_DB), without taps and fill."
puts $report "The memories' figure comes from their typical-only views."
puts $report ""
puts $report [format "%-10s %8s %12s %8s %14s" kind cells "leakage uW" share "per cell nW"]
dict for {kind entry} $sums {
    lassign $entry count leakage
    set line [format "%-10s %8d %12.2f %7.1f%% %14.2f" $kind $count [expr {$leakage * 1e6}] \
        [expr {100.0 * $leakage / $total}] [expr {$count ? $leakage * 1e9 / $count : 0.0}]]
    puts $report $line
    puts "LEAKAGE $line"
}
puts $report [format "%-10s %8s %12.2f" total "" [expr {$total * 1e6}]]
close $report
puts [format "LEAKAGE total %.2f uW" [expr {$total * 1e6}]]
puts "REPORT WRITTEN $report_file"
