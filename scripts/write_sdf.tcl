source flow/settings.tcl

set corner $::env(SDF_CORNER)
set libs [dict get [list SS $slow_libs FF $fast_libs] $corner]
foreach lib $libs {
    read_liberty $lib
}
read_db $::env(CHECK_DB)

# The scan enable is left free, as in the layout flow, so that its tree keeps its
# delays in the file instead of the zeros of a constant.
set ::clock_tree_built 1
set ::scan_en_free 1
read_sdc constraints/pau_func.sdc
read_spef $::env(SDF_SPEF)

# PARASITICS GUARD
# Parasitics of another layout leave routed nets without their wires, so every driver
# without parasitics must be of a net that has no routing at all.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set block [ord::get_db_block]
set failures 0
if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    puts "FAIL no parasitic annotation report"
    exit 1
}
if {$partial > 0} {
    puts "FAIL $partial drivers with partial parasitics from [file tail $::env(SDF_SPEF)]"
    incr failures
}
set unrouted 0
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    set net [expr {[llength $pin] ? [get_nets -quiet -of_objects $pin] : [get_nets -quiet $name]}]
    # A driver whose output reaches no net has no wire either.
    if {[catch {get_full_name $net} net_name]} {
        incr unrouted
        continue
    }
    set db_net [expr {[llength $net] ? [$block findNet $net_name] : "NULL"}]
    if {$db_net ne "NULL" && [$db_net getWire] ne "NULL"} {
        puts "FAIL routed net [get_full_name $net] has no parasitics"
        incr failures
    }
    incr unrouted
}
if {$failures} {
    exit 1
}

write_sdf -divider . $::env(SDF_OUT)
puts "SDF WRITTEN $corner from [file tail $::env(SDF_SPEF)], $unrouted unrouted drivers without parasitics"
