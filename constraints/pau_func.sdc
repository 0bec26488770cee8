# CLOCKS
create_clock -name clk_core -period 1000 -waveform {0 500} [get_ports clk_core]
create_clock -name clk_ctrl -period 2000 -waveform {0 1000} [get_ports clk_ctrl]

# SCAN ENABLE
# Functional mode: the scan enable is held low, so every scan flop loads its D input
# and every clock gate follows its functional enable.
set scan_en_value 0

source [file join [file dirname [info script]] pau_common.sdc]
