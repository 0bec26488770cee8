source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
    read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]

# UNITS
# The GUI gives each highlight group a fixed colour, so the legend names the group's.
set units {
    {window   0 green       "window network"             u_search.u_window.}
    {lanes    1 yellow      "lanes"                      u_search.u_lane}
    {compare  2 cyan        "compare tree"               u_search.u_cmp_tree.}
    {decim    3 magenta     "decimator"                  u_decim.}
    {ring     4 red         "ring and current buffer"    u_ref_ring. u_cur_buf.}
    {decision 7 blue        "decision and record output" u_decision. u_rec_out.}
    {config   5 dark_green  "configuration"              u_cfg.}
}

# NAMED CELLS
# Registers, memories, clock gates and tie cells keep their unit's path in the flat
# netlist. Other units (pixel input, search control, activity, reset synchronizers) are
# found too, so that logic feeding them is not claimed by a coloured unit, but stay grey.
set unit_of [dict create]
set named [dict create]
set unnamed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set physical 0
    foreach pattern $physical_cells {
        if {[string match $pattern $master]} {
            set physical 1
        }
    }
    if {$physical} {
        continue
    }
    set unit ""
    foreach entry $units {
        foreach prefix [lrange $entry 4 end] {
            if {[string first $prefix $name] == 0} {
                set unit [lindex $entry 0]
            }
        }
    }
    if {$unit eq "" && [string first . $name] > 0} {
        set unit other
    }
    if {$unit ne ""} {
        dict set unit_of $name $unit
        dict incr named $unit
    } else {
        lappend unnamed $inst
    }
}

foreach entry $units {
    if {![dict exists $named [lindex $entry 0]]} {
        puts "FAIL no instance of the [lindex $entry 3] matches [lrange $entry 4 end]"
        exit 1
    }
}

# CLOCK TREE
# Tree buffers drive every unit's registers, so they belong to none and stay grey.
set pending {}
foreach inst $unnamed {
    set clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            set clock 1
        }
    }
    if {$clock} {
        dict set unit_of [$inst getName] clock
        dict incr named clock
    } else {
        lappend pending $inst
    }
}

# UNNAMED CELLS
# Logic and the buffers that repair added carry no unit in their names. Working back from
# the named cells one level a pass, each takes the unit that most of its loads belong to.
# What is left drives only output ports, and takes the unit of its drivers.
proc vote {votes} {
    lindex [lsort -stride 2 -index 1 -integer -decreasing $votes] 0
}

proc trace {pending direction} {
    lassign [dict get {loads {isOutputSignal isInputSignal} drivers {isInputSignal isOutputSignal}} $direction] own far
    set traced [dict create]
    while {[llength $pending] > 0} {
        set found {}
        set rest {}
        foreach inst $pending {
            set votes [dict create]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
                    continue
                }
                if {![$iterm $own]} {
                    continue
                }
                foreach other [$net getITerms] {
                    if {![$other $far]} {
                        continue
                    }
                    set name [[$other getInst] getName]
                    if {[dict exists $::unit_of $name] && [dict get $::unit_of $name] ne "clock"} {
                        dict incr votes [dict get $::unit_of $name]
                    }
                }
            }
            if {[dict size $votes] > 0} {
                lappend found [$inst getName] [vote $votes]
            } else {
                lappend rest $inst
            }
        }
        if {[llength $found] == 0} {
            break
        }
        foreach {name unit} $found {
            dict set ::unit_of $name $unit
            dict incr traced $unit
        }
        set pending $rest
    }
    list $traced $pending
}

lassign [trace $pending loads] by_loads pending
lassign [trace $pending drivers] by_drivers pending

# HIGHLIGHTS
set count 0
foreach {name unit} $unit_of {
    set entry [lsearch -inline -index 0 $units $unit]
    if {$entry ne ""} {
        gui::highlight_inst $name [lindex $entry 1]
        incr count
    }
}

proc figure {counts unit} {
    expr {[dict exists $counts $unit] ? [dict get $counts $unit] : 0}
}
foreach entry [concat $units {{other} {clock}}] {
    set unit [lindex $entry 0]
    puts [format "UNITS %-9s %-11s %6d named %6d traced from loads %5d from drivers  %s" $unit [lindex $entry 2] \
        [figure $named $unit] [figure $by_loads $unit] [figure $by_drivers $unit] [lindex $entry 3]]
}
puts "UNITS [llength $pending] cells without a unit, $count cells coloured"

# LEGEND
# The legend stands right of the die, in the colour of each group. Its text has a fixed
# size in pixels, so its place is set in pixels too. Cells without a highlight are drawn
# only down to about 0.25 um a pixel, and the grey of the other units would vanish.
set resolution 0.25
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set x [expr {$width + 12 * $resolution}]
set y [expr {$height - 20 * $resolution}]
foreach entry [concat $units {{other 0 gray "other units, clock tree"}}] {
    add_label -position [list $x $y] -anchor "left center" -color [lindex $entry 2] -size 14 [lindex $entry 3]
    set y [expr {$y - 24 * $resolution}]
}

# Cells and memories only, without wires, pins or the power grid.
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Labels" visible true
save_image -area [list 0 0 [expr {$width + 300 * $resolution}] $height] -resolution $resolution $::env(PICTURE)
exit
