source flow/settings.tcl

# DESIGN
read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
    read_lef $lef
}
foreach lib $slow_libs {
    read_liberty $lib
}
read_verilog $build/synth/pau.v
link_design pau
read_sdc $sdc_file

# OUTLINE
# The core holds the synthesized cells and the memories at the starting utilization.
# The die is 3:2, so (W - 2m)(W / 1.5 - 2m) = A gives its width.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set memory_area [expr {$memory_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_target [expr {($cell_area + $memory_area) / $utilization}]
set a [expr {1.0 / $aspect}]
set b [expr {-2.0 * $core_margin * (1.0 + 1.0 / $aspect)}]
set c [expr {4.0 * $core_margin * $core_margin - $core_target}]
set die_width [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]

# Snap the core to whole rows and sites, rounding up.
set core_width [expr {ceil(($die_width - 2 * $core_margin) / $site_width) * $site_width}]
set core_height [expr {ceil(($die_width / $aspect - 2 * $core_margin) / $row_height) * $row_height}]

# The outline is frozen with the limits, so a later netlist keeps the frozen die and
# its starting utilization moves a little from the target instead.
if {$die_from_frozen} {
    lassign $frozen_die frozen_width frozen_height
    set core_width [expr {round(($frozen_width - 2 * $core_margin) / $site_width) * $site_width}]
    set core_height [expr {round(($frozen_height - 2 * $core_margin) / $row_height) * $row_height}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
puts [format "FLOORPLAN cells %.1f um2, memories %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um, utilization %.3f" \
    $cell_area $memory_area $core_width $core_height $die_width $die_height \
    [expr {($cell_area + $memory_area) / ($core_width * $core_height)}]]

set record [open $build/floorplan.txt w]
puts $record [list cells $cell_area memories $memory_area]
close $record

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# TRACKS
source $platform/openRoad/make_tracks.tcl

write_db $build/1_floorplan.odb
