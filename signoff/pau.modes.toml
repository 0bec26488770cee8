# The released design: its sources, modes and crossings, for pau.toml and pau_compact.toml.
design = "design.json"

# Every mode reads the transition limits of the specification (Clocks, Transition limits):
# 80 ps on the clock paths and 160 ps on the data paths at SS. The sign-off then requires
# the constraints to set a limit no looser than the data figure.
[timing]
max_slew_ns = 0.16

[[mode]]
name = "func"
sdc = ["constraints/pau_func.sdc", "constraints/pau_transition.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pau_shift.sdc", "constraints/pau_transition.sdc"]

# In scan shift the synchronizers' first stages load from the chain, so no reset crossing
# exists there, and the tester holds both resets inactive.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["func"]
reason = "outside reset pins, each through a two-flop synchronizer in the clock domain it resets"

