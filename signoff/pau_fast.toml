# The speed grade at 1.1 GHz: the reset ECO's design laid out again for a 909 ps core
# clock, in the release outline, at the release's pins and on its power grid.
include = ["signoff/pau_fast.limits.toml", "signoff/pau_fast.modes.toml", "signoff/pau.design.toml", "signoff/pau.sources.toml", "signoff/pau_fast.faults.toml"]

[files]
synth = "build/fast/synth/pau.v"
def = "build/fast/final/pau.def"
gds = "build/fast/final/pau.gds"

# The chip takes either layout in the same slot: outline, pins and their order as in
# release 1.0, with no exception.
[frozen]
start = "build/final/pau.def"
keep = ["pins", "pin_order", "outline"]
