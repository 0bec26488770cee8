# SPEED GRADE AT 1.1 GHZ
# The reset ECO's design with a 909 ps core clock, in the release outline, pins and grid.
# Only what differs from the release settings is set here; every stage reads it after
# them.

# FLOORPLAN
set die_from_frozen 1

# PINS
set pin_source $::env(RELEASE_PINS)
