# The compact derivative: the same design in the outline of its own limits, built from the
# same scripts with the compact outline's settings into build/compact.
include = ["signoff/pau_compact.limits.toml", "signoff/pau.modes.toml", "signoff/pau.design.toml", "signoff/pau_compact.sources.toml", "signoff/pau.faults.toml"]

[files]
synth = "build/compact/synth/pau.v"
def = "build/compact/final/pau.def"
gds = "build/compact/final/pau.gds"
