# TRANSITION LIMITS
# The specification's transition limits at SS (specification and plan, Clocks,
# Transition limits), in both modes and for both clocks. The sign-off reads this file
# after the mode's constraints; the layout flow reads it from its slew repair on.

# Every pin of both clock networks, from the port to the register and memory clock pins.
set_max_transition 80 -clock_path [get_clocks {clk_core clk_ctrl}]

# Every pin of a data path of either clock.
set_max_transition 160 -data_path [get_clocks {clk_core clk_ctrl}]

# Every other pin (the resets, the scan enable held by case analysis, tie nets) takes
# the data figure too.
set_max_transition 160 [current_design]
