# Usage: gatesyn tools/synth.tcl OUT_DIR SOURCES..
set out_dir [lindex $argv 0]
set sources [lrange $argv 1 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
file mkdir $out_dir

set_thread_count $::env(THREADS)

# LIBRARIES
# The slow corner only. LVT comes first: it sets the units and gives the flops, tie cells
# and clock gates. SLVT serves late paths, and the memories' views are read last.
foreach flavour {LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_128x64.lib
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef

# Every flop must have a scan twin, so only DFFHQNx1 to x3 (twins SDFHx1 to x3) may be used.
# Scan flops go in after the floorplan, and clock gates only where the RTL places them.
set_dont_use {DFFHQx4_* DFFL* DFFASR* DHL* DLL* SDF* ICG* *x1p*_ASAP7* *xp*_ASAP7*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# DESIGN
read_rtl -top pau $sources
set_reset_inputs {rst_core_n rst_ctrl_n}

# Registers stay as the RTL names them, with the RTL's polarity, so that the netlist
# pairs with the RTL register by register.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff [file join [pwd] constraints/pau_func.sdc]

# BUILD
synthesize -effort medium -stages $out_dir/stages

# RESULTS
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/pau.v
