source flow/settings.tcl

read_db $build/5_tap.odb

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on M1 and M2 feed straps on M5 to M7, which an M8 and M9 mesh joins. The mesh
# holds the block's supply pins on M9, where the chip's bumps land.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -pitch $m5_pitch -offset 2.7
add_pdn_stripe -grid core -layer M6 -width $m6_width -pitch $m6_pitch -offset 2.7
add_pdn_stripe -grid core -layer M7 -width $m7_width -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -pitch $m8_pitch -offset 6.0
add_pdn_stripe -grid core -layer M9 -width $m9_width -pitch $m9_pitch -offset 6.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays from M6 upward break the kit's cut spacing, so their cuts are
# spread out.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# MEMORY GRID
# M5 straps cross each memory's horizontal M4 supply pins and reach the M6 straps above.
# The grid's halo is half the rows' keep-out, so the core straps still reach the last rail.
define_pdn_grid -name memories -macro -cells {fakeram_256x128 fakeregfile_128x64} \
    -voltage_domains CORE -halo [expr {$macro_halo / 2}]
add_pdn_stripe -grid memories -layer M5 -width $memory_m5_width -pitch $memory_m5_pitch -offset 1.08
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/6_pdn.odb
