include = "signoff/pau.limits.toml"
design = "design.json"
related_clocks = [["clk_core", "clk_ctrl"]]   # clk_ctrl is divided from clk_core outside, edges aligned

[files]
synth = "build/synth/pau.v"
def = "build/final/pau.def"
gds = "build/final/pau.gds"

# SUPPLY FEEDS
# The chip's bumps stand on a 50 um pitch per rail, VDD and VSS offset by half a pitch
# both ways. Each lands on the M9 strap under its 16 um pad, which is fed at nine points
# along the pad.
[power]
sources.VDD = [
    ["M9", 20.66, 12.0], ["M9", 20.66, 14.0], ["M9", 20.66, 16.0], ["M9", 20.66, 18.0], ["M9", 20.66, 20.0], ["M9", 20.66, 22.0], ["M9", 20.66, 24.0], ["M9", 20.66, 26.0], ["M9", 20.66, 28.0],
    ["M9", 70.66, 12.0], ["M9", 70.66, 14.0], ["M9", 70.66, 16.0], ["M9", 70.66, 18.0], ["M9", 70.66, 20.0], ["M9", 70.66, 22.0], ["M9", 70.66, 24.0], ["M9", 70.66, 26.0], ["M9", 70.66, 28.0],
    ["M9", 120.66, 12.0], ["M9", 120.66, 14.0], ["M9", 120.66, 16.0], ["M9", 120.66, 18.0], ["M9", 120.66, 20.0], ["M9", 120.66, 22.0], ["M9", 120.66, 24.0], ["M9", 120.66, 26.0], ["M9", 120.66, 28.0],
    ["M9", 170.66, 12.0], ["M9", 170.66, 14.0], ["M9", 170.66, 16.0], ["M9", 170.66, 18.0], ["M9", 170.66, 20.0], ["M9", 170.66, 22.0], ["M9", 170.66, 24.0], ["M9", 170.66, 26.0], ["M9", 170.66, 28.0],
    ["M9", 220.66, 12.0], ["M9", 220.66, 14.0], ["M9", 220.66, 16.0], ["M9", 220.66, 18.0], ["M9", 220.66, 20.0], ["M9", 220.66, 22.0], ["M9", 220.66, 24.0], ["M9", 220.66, 26.0], ["M9", 220.66, 28.0],
    ["M9", 20.66, 62.0], ["M9", 20.66, 64.0], ["M9", 20.66, 66.0], ["M9", 20.66, 68.0], ["M9", 20.66, 70.0], ["M9", 20.66, 72.0], ["M9", 20.66, 74.0], ["M9", 20.66, 76.0], ["M9", 20.66, 78.0],
    ["M9", 70.66, 62.0], ["M9", 70.66, 64.0], ["M9", 70.66, 66.0], ["M9", 70.66, 68.0], ["M9", 70.66, 70.0], ["M9", 70.66, 72.0], ["M9", 70.66, 74.0], ["M9", 70.66, 76.0], ["M9", 70.66, 78.0],
    ["M9", 120.66, 62.0], ["M9", 120.66, 64.0], ["M9", 120.66, 66.0], ["M9", 120.66, 68.0], ["M9", 120.66, 70.0], ["M9", 120.66, 72.0], ["M9", 120.66, 74.0], ["M9", 120.66, 76.0], ["M9", 120.66, 78.0],
    ["M9", 170.66, 62.0], ["M9", 170.66, 64.0], ["M9", 170.66, 66.0], ["M9", 170.66, 68.0], ["M9", 170.66, 70.0], ["M9", 170.66, 72.0], ["M9", 170.66, 74.0], ["M9", 170.66, 76.0], ["M9", 170.66, 78.0],
    ["M9", 220.66, 62.0], ["M9", 220.66, 64.0], ["M9", 220.66, 66.0], ["M9", 220.66, 68.0], ["M9", 220.66, 70.0], ["M9", 220.66, 72.0], ["M9", 220.66, 74.0], ["M9", 220.66, 76.0], ["M9", 220.66, 78.0],
    ["M9", 20.66, 112.0], ["M9", 20.66, 114.0], ["M9", 20.66, 116.0], ["M9", 20.66, 118.0], ["M9", 20.66, 120.0], ["M9", 20.66, 122.0], ["M9", 20.66, 124.0], ["M9", 20.66, 126.0], ["M9", 20.66, 128.0],
    ["M9", 70.66, 112.0], ["M9", 70.66, 114.0], ["M9", 70.66, 116.0], ["M9", 70.66, 118.0], ["M9", 70.66, 120.0], ["M9", 70.66, 122.0], ["M9", 70.66, 124.0], ["M9", 70.66, 126.0], ["M9", 70.66, 128.0],
    ["M9", 120.66, 112.0], ["M9", 120.66, 114.0], ["M9", 120.66, 116.0], ["M9", 120.66, 118.0], ["M9", 120.66, 120.0], ["M9", 120.66, 122.0], ["M9", 120.66, 124.0], ["M9", 120.66, 126.0], ["M9", 120.66, 128.0],
    ["M9", 170.66, 112.0], ["M9", 170.66, 114.0], ["M9", 170.66, 116.0], ["M9", 170.66, 118.0], ["M9", 170.66, 120.0], ["M9", 170.66, 122.0], ["M9", 170.66, 124.0], ["M9", 170.66, 126.0], ["M9", 170.66, 128.0],
    ["M9", 220.66, 112.0], ["M9", 220.66, 114.0], ["M9", 220.66, 116.0], ["M9", 220.66, 118.0], ["M9", 220.66, 120.0], ["M9", 220.66, 122.0], ["M9", 220.66, 124.0], ["M9", 220.66, 126.0], ["M9", 220.66, 128.0],
]
sources.VSS = [
    ["M9", 33.16, 37.0], ["M9", 33.16, 39.0], ["M9", 33.16, 41.0], ["M9", 33.16, 43.0], ["M9", 33.16, 45.0], ["M9", 33.16, 47.0], ["M9", 33.16, 49.0], ["M9", 33.16, 51.0], ["M9", 33.16, 53.0],
    ["M9", 83.16, 37.0], ["M9", 83.16, 39.0], ["M9", 83.16, 41.0], ["M9", 83.16, 43.0], ["M9", 83.16, 45.0], ["M9", 83.16, 47.0], ["M9", 83.16, 49.0], ["M9", 83.16, 51.0], ["M9", 83.16, 53.0],
    ["M9", 133.16, 37.0], ["M9", 133.16, 39.0], ["M9", 133.16, 41.0], ["M9", 133.16, 43.0], ["M9", 133.16, 45.0], ["M9", 133.16, 47.0], ["M9", 133.16, 49.0], ["M9", 133.16, 51.0], ["M9", 133.16, 53.0],
    ["M9", 183.16, 37.0], ["M9", 183.16, 39.0], ["M9", 183.16, 41.0], ["M9", 183.16, 43.0], ["M9", 183.16, 45.0], ["M9", 183.16, 47.0], ["M9", 183.16, 49.0], ["M9", 183.16, 51.0], ["M9", 183.16, 53.0],
    ["M9", 233.16, 37.0], ["M9", 233.16, 39.0], ["M9", 233.16, 41.0], ["M9", 233.16, 43.0], ["M9", 233.16, 45.0], ["M9", 233.16, 47.0], ["M9", 233.16, 49.0], ["M9", 233.16, 51.0], ["M9", 233.16, 53.0],
    ["M9", 33.16, 87.0], ["M9", 33.16, 89.0], ["M9", 33.16, 91.0], ["M9", 33.16, 93.0], ["M9", 33.16, 95.0], ["M9", 33.16, 97.0], ["M9", 33.16, 99.0], ["M9", 33.16, 101.0], ["M9", 33.16, 103.0],
    ["M9", 83.16, 87.0], ["M9", 83.16, 89.0], ["M9", 83.16, 91.0], ["M9", 83.16, 93.0], ["M9", 83.16, 95.0], ["M9", 83.16, 97.0], ["M9", 83.16, 99.0], ["M9", 83.16, 101.0], ["M9", 83.16, 103.0],
    ["M9", 133.16, 87.0], ["M9", 133.16, 89.0], ["M9", 133.16, 91.0], ["M9", 133.16, 93.0], ["M9", 133.16, 95.0], ["M9", 133.16, 97.0], ["M9", 133.16, 99.0], ["M9", 133.16, 101.0], ["M9", 133.16, 103.0],
    ["M9", 183.16, 87.0], ["M9", 183.16, 89.0], ["M9", 183.16, 91.0], ["M9", 183.16, 93.0], ["M9", 183.16, 95.0], ["M9", 183.16, 97.0], ["M9", 183.16, 99.0], ["M9", 183.16, 101.0], ["M9", 183.16, 103.0],
    ["M9", 233.16, 87.0], ["M9", 233.16, 89.0], ["M9", 233.16, 91.0], ["M9", 233.16, 93.0], ["M9", 233.16, 95.0], ["M9", 233.16, 97.0], ["M9", 233.16, 99.0], ["M9", 233.16, 101.0], ["M9", 233.16, 103.0],
    ["M9", 33.16, 137.0], ["M9", 33.16, 139.0], ["M9", 33.16, 141.0], ["M9", 33.16, 143.0], ["M9", 33.16, 145.0], ["M9", 33.16, 147.0], ["M9", 33.16, 149.0], ["M9", 33.16, 151.0], ["M9", 33.16, 153.0],
    ["M9", 83.16, 137.0], ["M9", 83.16, 139.0], ["M9", 83.16, 141.0], ["M9", 83.16, 143.0], ["M9", 83.16, 145.0], ["M9", 83.16, 147.0], ["M9", 83.16, 149.0], ["M9", 83.16, 151.0], ["M9", 83.16, 153.0],
    ["M9", 133.16, 137.0], ["M9", 133.16, 139.0], ["M9", 133.16, 141.0], ["M9", 133.16, 143.0], ["M9", 133.16, 145.0], ["M9", 133.16, 147.0], ["M9", 133.16, 149.0], ["M9", 133.16, 151.0], ["M9", 133.16, 153.0],
    ["M9", 183.16, 137.0], ["M9", 183.16, 139.0], ["M9", 183.16, 141.0], ["M9", 183.16, 143.0], ["M9", 183.16, 145.0], ["M9", 183.16, 147.0], ["M9", 183.16, 149.0], ["M9", 183.16, 151.0], ["M9", 183.16, 153.0],
    ["M9", 233.16, 137.0], ["M9", 233.16, 139.0], ["M9", 233.16, 141.0], ["M9", 233.16, 143.0], ["M9", 233.16, 145.0], ["M9", 233.16, 147.0], ["M9", 233.16, 149.0], ["M9", 233.16, 151.0], ["M9", 233.16, 153.0],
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

# In scan shift the synchronizers' first stages load from the chain, so no reset crossing
# exists there, and the tester holds both resets inactive.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["func"]
reason = "outside reset pins, each through a two-flop synchronizer in the clock domain it resets"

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

# NETLIST STRUCTURE
[[allow]]
what = "constant_output"
names = ["cfg_bresp", "cfg_rresp"]
reason = "every AXI4-Lite access gets an OKAY response: unmapped addresses read 0 and ignore writes, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["cfg_awaddr[0]", "cfg_awaddr[1]", "cfg_araddr[0]", "cfg_araddr[1]"]
reason = "registers are 32-bit words on word addresses, so the byte offset within a word selects nothing"
