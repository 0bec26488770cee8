source flow/settings.tcl

read_db $build/4_pins.odb

# TAPS
# Rows are cut a halo away from every memory, and row pieces too short for a tap go.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $build/5_tap.odb
