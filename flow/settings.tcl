# KIT
set platform $::env(PLATFORM_DIR)
set build $::env(BUILD_DIR)
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                    $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set memory_lefs [list $platform/lef/fakeram_256x128.lef $platform/lef/fakeregfile_128x64.lef]

# Timing at SS only until the clock tree is built.
set slow_libs {}
foreach flavour {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend slow_libs [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
lappend slow_libs $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_128x64.lib

# From the clock tree on, hold is repaired at FF as well. The memories have one view,
# which serves both corners.
set fast_libs {}
foreach flavour {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        lappend fast_libs [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_FF_nldm_*.lib*]
    }
}
lappend fast_libs $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_128x64.lib

# The flow times the scan enable instead of holding it, so shift paths get hold repair.
set scan_en_free 1
set sdc_file constraints/pau_func.sdc

# FLOORPLAN
set utilization 0.46             ;# cells and memories over the core
set aspect 1.5                   ;# die width over height
set frozen_die {247.104 164.97}  ;# um, the outline frozen with the RTL
set die_from_frozen 1            ;# keep it for every later netlist
set core_margin 2.16             ;# 8 rows, 40 sites, 45 M4 tracks
set snap 2.16                    ;# common step of rows, sites and M4 tracks

# MACROS
set memory_row_units {u_cur_buf u_ref_ring u_decision}   ;# west to east along the north edge
set partial_sum_unit u_decim
set channel 16.0                 ;# pin channel between two memories that face each other
set back_gap 1.08                ;# between memories back to back, kept free of rows
set macro_halo 2.16              ;# rows kept clear around every memory
set west_memory_gap 30.24        ;# partial sums macro below the memory row
set partial_sum_place row_gap    ;# row_gap: that gap below the row; south: on the core's south edge
set min_channel 14.0             ;# um, the narrowest pin channel the floorplan check allows

# PINS
set pin_layer_vertical M5
set pin_layer_horizontal M4
set clock_pin_gap 4.32           ;# clk_ctrl and the resets beside clk_core
set pin_order placer             ;# placer: the pin placer's order in each region; bits: each bus in bit order

# TAPS
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# POWER GRID
set rail_width 0.018
set m5_width 0.12
set m5_pitch 10.8
set m6_width 0.288
set m6_pitch 5.4
set m7_width 0.544
set m7_pitch 10.8
set m7_offset 2.7                ;# puts a strap of each rail over the two-port memory
set m8_width 2.0                 ;# the layer's widest
set m8_pitch 6.25
set m9_width 2.0                 ;# the deck's widest
set m9_pitch 6.25
set memory_m5_width 0.312
set memory_m5_pitch 2.16

# SCAN
set scan_cells {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chain_clocks {clk_core clk_core clk_core clk_core clk_core clk_core clk_core clk_ctrl}
set scan_band 5.4                ;# row band height of the serpentine within a chain's strip
set synchronizer_first {u_rst_*.stage1*}

# PLACEMENT
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.55
set max_fanout 24

# CLOCK TREE
set port_buffer BUFx2_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_skew 40                ;# ps within a tree, with the tool's reserve for routing
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_match 10               ;# ps between the two trees' mean arrivals
set memory_clock_buffer BUFx12f_ASAP7_75t_L
set memory_branch_first_buffer $memory_clock_buffer   ;# the branch's load on its tap's net
set memory_clock_lead 10         ;# ps ahead of the registers' mean arrival
set memory_branch_step 80        ;# um between repeaters on a memory's clock branch
set branch_stage_delay 40        ;# ps a repeater and its wire, for choosing the tap
set memory_branch_extra_max 4    ;# buffers that the branch correction may add to one branch
set trunk_layers M6-M7           ;# clock nets that reach no register
set setup_margin 15              ;# ps at SS, kept for the routed wires
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set hold_margin 14               ;# ps at SS and FF, ahead of routing

# ROUTING
set route_adjustments {}         ;# layer range and share, from the congestion map
set filler_cells {}
foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend filler_cells ${cell}_ASAP7_75t_$flavour
    }
}

# ECO
set eco_hold_margin 12           ;# ps at FF, the chip-level hold loss with 2 ps of extraction spread
set eco_setup_margin 0           ;# ps at SS, kept by the routed repair
set hold_uncertainty 10          ;# ps, as the constraints give it within each clock
set crossing_hold_uncertainty 40 ;# ps, between the clocks

# HAND-OFF
set physical_cells {TAPCELL* FILLER* DECAP*}

# OUTLINE
# The release outline is the one above. A derivative outline, and a trial on top of it,
# name the files of the settings they change in OUTLINE_SETTINGS; each stage reads them
# after these, in that order.
if {[info exists ::env(OUTLINE_SETTINGS)]} {
    foreach outline_file $::env(OUTLINE_SETTINGS) {
        source $outline_file
    }
}
