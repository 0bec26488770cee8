# UNCERTAINTY
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_ctrl]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_ctrl}]

# Between the two clocks the capture clock's own figure grows by 30 ps, the skew that
# the chip allows between our two clock ports.
set_clock_uncertainty -from clk_core -to clk_ctrl -setup 90
set_clock_uncertainty -from clk_ctrl -to clk_core -setup 60
set_clock_uncertainty -from clk_core -to clk_ctrl -hold 40
set_clock_uncertainty -from clk_ctrl -to clk_core -hold 40

# Sign-off propagates the clocks once the tree is built.
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [get_clocks {clk_core clk_ctrl}]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The memories have a typical view only.
set memory_cells [get_lib_cells {*/fakeram_256x128 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memory_cells
set_timing_derate -late -cell_delay 1.10 $memory_cells

# SCAN ENABLE
# The layout flow sets ::scan_en_free and times the enable as a slow input, so that the
# shift paths get hold repair. Sign-off holds it at the mode's value.
set enable_free [expr {[info exists ::scan_en_free] && $::scan_en_free}]
if {!$enable_free} {
    # scan_en is 0 in func and 1 in shift for the whole mode.
    set_case_analysis $scan_en_value [get_ports scan_en]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_inputs]
set_load 10 [all_outputs]

# PORT BUDGETS
# Each budget counts from the mean clock arrival at the registers and holds for every
# signal of its interface, ready signals included.
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set ctrl_outside [at_mean_arrival clk_ctrl]

# Luma input
set_input_delay {*}$core_outside -max 450 [get_ports -filter "direction == input" pix_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" pix_*]
set_output_delay {*}$core_outside -max 450 [get_ports -filter "direction == output" pix_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" pix_*]

# Reference input
set_input_delay {*}$core_outside -max 550 [get_ports -filter "direction == input" ref_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" ref_*]
set_output_delay {*}$core_outside -max 550 [get_ports -filter "direction == output" ref_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" ref_*]

# Decimated lines
set_input_delay {*}$core_outside -max 550 [get_ports -filter "direction == input" dec_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" dec_*]
set_output_delay {*}$core_outside -max 550 [get_ports -filter "direction == output" dec_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" dec_*]

# Records
set_input_delay {*}$core_outside -max 400 [get_ports -filter "direction == input" rec_*]
set_input_delay {*}$core_outside -min 0 [get_ports -filter "direction == input" rec_*]
set_output_delay {*}$core_outside -max 400 [get_ports -filter "direction == output" rec_*]
set_output_delay {*}$core_outside -min 0 [get_ports -filter "direction == output" rec_*]

# Configuration, on the control clock
set_input_delay {*}$ctrl_outside -max 900 [get_ports -filter "direction == input" cfg_*]
set_input_delay {*}$ctrl_outside -min 0 [get_ports -filter "direction == input" cfg_*]
set_output_delay {*}$ctrl_outside -max 900 [get_ports -filter "direction == output" cfg_*]
set_output_delay {*}$ctrl_outside -min 0 [get_ports -filter "direction == output" cfg_*]

# Scan chains: 0 to 6 hold core registers, 7 holds the control registers.
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_chain_ends [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core_outside -max 500 $core_chains
set_input_delay {*}$core_outside -min 0 $core_chains
set_output_delay {*}$core_outside -max 500 $core_chain_ends
set_output_delay {*}$core_outside -min 0 $core_chain_ends
set_input_delay {*}$ctrl_outside -max 500 [get_ports {scan_in[7]}]
set_input_delay {*}$ctrl_outside -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ctrl_outside -max 500 [get_ports {scan_out[7]}]
set_output_delay {*}$ctrl_outside -min 0 [get_ports {scan_out[7]}]

# ASYNCHRONOUS INPUTS
# Each reset enters through a two-flop synchronizer, so its timing at the port is free.
set_input_delay -clock clk_core 0 [get_ports rst_core_n]
set_input_delay -clock clk_ctrl 0 [get_ports rst_ctrl_n]

# The resets are asynchronous to both clocks: one core period bounds the wire to each
# synchronizer, so both domains leave reset within a cycle of the port.
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_ctrl_n}] 1000
# No edge relation exists between a reset and a clock, so there is no hold check.
set_false_path -hold -from [get_ports {rst_core_n rst_ctrl_n}]

if {$enable_free} {
    set_input_delay -clock clk_core 0 [get_ports scan_en]

    # The tester changes scan_en only while the clocks are stopped: one core period bounds
    # its tree to every scan flop and clock gate.
    set_max_delay -ignore_clock_latency -from [get_ports scan_en] 1000
    # A quasi-static enable has no hold relation to either clock.
    set_false_path -hold -from [get_ports scan_en]
}
