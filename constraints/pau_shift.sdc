# CLOCKS
# The tester drives both clock ports at 100 MHz with aligned edges.
create_clock -name clk_core -period 10000 -waveform {0 5000} [get_ports clk_core]
create_clock -name clk_ctrl -period 10000 -waveform {0 5000} [get_ports clk_ctrl]

# SCAN ENABLE
# Scan shift: the scan enable is held high, so every flop loads its scan input and
# every clock gate is open through its test enable.
set scan_en_value 1

source [file join [file dirname [info script]] pau_common.sdc]
