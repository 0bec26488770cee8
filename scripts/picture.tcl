source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
    read_lef $lef
}
set design $build/7_place.def
if {[info exists ::env(PICTURE_DEF)]} {
    set design $::env(PICTURE_DEF)
}
read_def $design

# Cells and memories without the power grid, which would hide them.
save_image -resolution 0.25 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} $::env(PICTURE)
