# COMPACT OUTLINE
# The same design in a die of width to height 3:2 at 60% starting utilization. Only what
# differs from the release outline is set here; every stage reads it after the settings.

# FLOORPLAN
set utilization 0.60
set frozen_die {217.026 144.72}  ;# um, the outline of the compact limits

# MACROS
# Nine 16.72 um memories and four back gaps leave 57.9 um of the 212.7 um core for pin
# channels: four between facing pairs and one east of the last memory, whose pins face
# the decision logic.
set channel 10.8
set min_channel 10.8
set partial_sum_place south

# PINS
set pin_order bits

# ECO
# On the first compact layout sign-off read a memory-pin hold end 2.3 ps below this flow's
# extraction (9.8 against 12.1 ps at FF), more than the 2 ps that the release margin
# allows for. The round here works to 10 ps for the chip plus 3 ps of spread.
set eco_hold_margin 13
