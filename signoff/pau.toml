include = "signoff/pau.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_ctrl"]]   # clk_ctrl is divided from clk_core outside, edges aligned

[files]
synth = "build/synth/pau.v"
def = "build/final/pau.def"
gds = "build/final/pau.gds"

# SUPPLY FEEDS
# The chip's bumps stand on a 50 um pitch per rail, VDD and VSS offset by half a pitch
# both ways. Each lands on the M9 strap under its 16 um pad, fed at three points along it.
[power]
sources.VDD = [
    ["M9", 20.66, 24.0], ["M9", 20.66, 30.0], ["M9", 20.66, 36.0],
    ["M9", 70.66, 24.0], ["M9", 70.66, 30.0], ["M9", 70.66, 36.0],
    ["M9", 120.66, 24.0], ["M9", 120.66, 30.0], ["M9", 120.66, 36.0],
    ["M9", 170.66, 24.0], ["M9", 170.66, 30.0], ["M9", 170.66, 36.0],
    ["M9", 220.66, 24.0], ["M9", 220.66, 30.0], ["M9", 220.66, 36.0],
    ["M9", 20.66, 74.0], ["M9", 20.66, 80.0], ["M9", 20.66, 86.0],
    ["M9", 70.66, 74.0], ["M9", 70.66, 80.0], ["M9", 70.66, 86.0],
    ["M9", 120.66, 74.0], ["M9", 120.66, 80.0], ["M9", 120.66, 86.0],
    ["M9", 170.66, 74.0], ["M9", 170.66, 80.0], ["M9", 170.66, 86.0],
    ["M9", 220.66, 74.0], ["M9", 220.66, 80.0], ["M9", 220.66, 86.0],
    ["M9", 20.66, 124.0], ["M9", 20.66, 130.0], ["M9", 20.66, 136.0],
    ["M9", 70.66, 124.0], ["M9", 70.66, 130.0], ["M9", 70.66, 136.0],
    ["M9", 120.66, 124.0], ["M9", 120.66, 130.0], ["M9", 120.66, 136.0],
    ["M9", 170.66, 124.0], ["M9", 170.66, 130.0], ["M9", 170.66, 136.0],
    ["M9", 220.66, 124.0], ["M9", 220.66, 130.0], ["M9", 220.66, 136.0],
]
sources.VSS = [
    ["M9", 33.16, 49.0], ["M9", 33.16, 55.0], ["M9", 33.16, 61.0],
    ["M9", 83.16, 49.0], ["M9", 83.16, 55.0], ["M9", 83.16, 61.0],
    ["M9", 133.16, 49.0], ["M9", 133.16, 55.0], ["M9", 133.16, 61.0],
    ["M9", 183.16, 49.0], ["M9", 183.16, 55.0], ["M9", 183.16, 61.0],
    ["M9", 233.16, 49.0], ["M9", 233.16, 55.0], ["M9", 233.16, 61.0],
    ["M9", 33.16, 99.0], ["M9", 33.16, 105.0], ["M9", 33.16, 111.0],
    ["M9", 83.16, 99.0], ["M9", 83.16, 105.0], ["M9", 83.16, 111.0],
    ["M9", 133.16, 99.0], ["M9", 133.16, 105.0], ["M9", 133.16, 111.0],
    ["M9", 183.16, 99.0], ["M9", 183.16, 105.0], ["M9", 183.16, 111.0],
    ["M9", 233.16, 99.0], ["M9", 233.16, 105.0], ["M9", 233.16, 111.0],
    ["M9", 33.16, 149.0], ["M9", 33.16, 155.0], ["M9", 33.16, 161.0],
    ["M9", 83.16, 149.0], ["M9", 83.16, 155.0], ["M9", 83.16, 161.0],
    ["M9", 133.16, 149.0], ["M9", 133.16, 155.0], ["M9", 133.16, 161.0],
    ["M9", 183.16, 149.0], ["M9", 183.16, 155.0], ["M9", 183.16, 161.0],
    ["M9", 233.16, 149.0], ["M9", 233.16, 155.0], ["M9", 233.16, 161.0],
]

[[mode]]
name = "func"
sdc = ["constraints/pau_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pau_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are put in after the floorplan; the RTL ties the scan outputs low"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["func"]
reason = "outside reset pins, each through a two-flop synchronizer in the clock domain it resets"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["shift"]
reason = "in scan shift the synchronizers are chain elements and the resets are held inactive by the tester"

# SCAN PORTS AND SCAN SHIFT
# The scan ports get half a core period each way, against the clock of their chain.
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# In scan shift the stream and configuration ports keep their functional budgets.
[[timing.port]]
name = "pix_*"
modes = ["shift"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "ref_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "dec_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

[[timing.port]]
name = "rec_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 0.90]
output_ns = [0.0, 0.90]
