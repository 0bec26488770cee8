source flow/settings.tcl

# One corner a session: with both loaded, the fast model takes the slow clock-to-output.
set corner $::env(VIEW_CORNER)
set libs [dict get [list slow $slow_libs fast $fast_libs] $corner]
set suffix [dict get {slow ss fast ff} $corner]
foreach lib $libs {
    read_liberty $lib
}
read_db $build/10_eco.odb
set handoff $build/handoff
file mkdir $handoff

# The hand-off holds scan_en at the mode's value, as sign-off does. The layout flow times
# it as a free input only to get hold repair on the shift paths.
set ::scan_en_free 0
set ::clock_tree_built 1

# MODE CONSTRAINTS
# A session that read one mode's constraints writes them out whole, with the reference
# pins and values that the sourced files computed, so that each file stands alone.
if {[info exists ::env(VIEW_MODE)]} {
    set mode $::env(VIEW_MODE)
    read_sdc constraints/pau_$mode.sdc
    read_sdc constraints/pau_transition.sdc
    write_sdc -no_timestamp $handoff/pau_$mode.sdc
} else {
    # CONSTRAINTS WITHOUT PORT DRIVERS
    # The driving cell would be counted into every arc of the model, and the chip's own
    # drivers come on top of it there. A copy of the constraints leaves those lines out.
    set views $build/views
    file mkdir $views
    foreach name {pau_func.sdc pau_common.sdc} {
        set source [open constraints/$name]
        set copy [open $views/$name w]
        foreach line [split [read $source] \n] {
            if {![string match set_driving_cell* [string trim $line]]} {
                puts $copy $line
            }
        }
        close $source
        close $copy
    }
    read_sdc $views/pau_func.sdc
    read_spef $build/final/pau_$suffix.spef

    write_timing_model -library_name pau_$suffix -cell_name pau $handoff/pau_$suffix.lib
}
