# The reset ECO on the release outline: its release database with a gate on each valid and ready
# output, made by eco/eco.tcl from the patched copy of the sources.
include = ["signoff/pau_eco.limits.toml", "signoff/pau_eco.modes.toml", "signoff/pau.design.toml", "signoff/pau.sources.toml", "signoff/pau_eco.faults.toml"]

[files]
synth = "build/eco_synth/pau.v"
def = "build/eco/final/pau.def"
gds = "build/eco/final/pau.gds"

# Placement, pins and clock tree stay as released. The new cells take sites of fill,
# which is taken out where they go and put back around them. The check counts no fill.
[frozen]
start = "build/final/pau.def"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]

# ECO TARGETS
# Set before the first run: ten gates and a buffered reset net for each domain, and the
# nets of the gates, their registers and the reset pins, with room for the router's
# neighbours.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 60

[[goal]]
figure = "nets_rerouted"
max = 150
