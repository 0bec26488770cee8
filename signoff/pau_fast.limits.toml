# Rigging-PAU speed grade at 1.1 GHz: the specification's limits in the release outline
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed cells

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7
top_supply_layer = "M9"        # M8 and M9 carry only power

[power]
corner = "SS"                  # the targets are stated at SS, 0.63 V, 100 C
# The specification's 5 mW and 3 mW per macro hold at 1.0 GHz; the same accesses a
# cycle draw 10% more at 1.1 GHz.
macro_mw = { fakeram_256x128 = 5.5, fakeregfile_128x64 = 3.3 }

# CLOCKS, FUNCTIONAL MODE
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "clk_ctrl"              # divided from clk_core outside the block, edges aligned
modes = ["func"]
period_ns = 1.818
uncertainty_ns = [0.01, 0.06]

# CLOCKS, SCAN SHIFT
[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "clk_ctrl"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.06]

# PORT BUDGETS, FUNCTIONAL MODE
# Each interface's figure holds for all its signals, the ready signals too.
[[timing.port]]
name = "pix_*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "ref_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "rec_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "cfg_*"                 # AXI4-Lite and cfg_irq, on clk_ctrl
modes = ["func"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# DRIVERS AND LOADS, OTHER PORTS AND SCAN SHIFT
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# THROUGHPUT
# The workload prints FIGURE block_cycles, the mean cycles per block over a frame
# in which no input waits. A 2560x1440 frame has 3,600 blocks; 240 frames/s
# leaves 4.166 ms a frame, here at 1.1 GHz.
[[goal]]
figure = "frame_ms"
value = "bench_block_cycles * 3600 / 1100000"
max = 4.166

# OUTLINE
# Frozen with the RTL: a die of 247.104 x 164.97 um, width to height 3:2, sized
# from the first synthesis at 46% starting utilization. The bounds allow only
# rounding of the figure.
[[goal]]
figure = "die_area_um2"
min = 40760
max = 40770
