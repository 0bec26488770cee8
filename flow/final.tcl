source flow/settings.tcl

foreach lib $slow_libs {
    read_liberty $lib
}
read_db $build/10_eco.odb
set ::clock_tree_built 1
read_sdc $sdc_file
set final $build/final
file mkdir $final

# LAYOUT AND NETLIST
# Taps, decaps and fillers have no logic and stay out of the netlist.
write_def $final/pau.def
write_verilog -remove_cells $physical_cells $final/pau.v
write_abstract_lef $final/pau.lef

# PARASITICS
# The kit has one set of extraction rules, so both corners get the same parasitics.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/pau_ss.spef
file copy -force $final/pau_ss.spef $final/pau_ff.spef
