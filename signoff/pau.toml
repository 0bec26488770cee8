include = ["signoff/pau.limits.toml", "signoff/pau.modes.toml", "signoff/pau.design.toml", "signoff/pau.sources.toml", "signoff/pau.faults.toml"]

[files]
synth = "build/synth/pau.v"
def = "build/final/pau.def"
gds = "build/final/pau.gds"
