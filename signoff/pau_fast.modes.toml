# The speed grade: the reset ECO's sources with the grade's constraints, in build/fast_src
# (make fast-src), their modes and crossings, for pau_fast.toml.
design = "fast/design.json"

# Every mode reads the transition limits of the specification (Clocks, Transition limits):
# 80 ps on the clock paths and 160 ps on the data paths at SS. The sign-off then requires
# the constraints to set a limit no looser than the data figure.
[timing]
max_slew_ns = 0.16

[[mode]]
name = "func"
sdc = ["build/fast_src/constraints/pau_func.sdc", "constraints/pau_transition.sdc"]

[[mode]]
name = "shift"
sdc = ["build/fast_src/constraints/pau_shift.sdc", "constraints/pau_transition.sdc"]

# As for the reset ECO, the pins' path to the output gates is no crossing into a register:
# make check-reset-fanout covers it, and the constraints bound it.

# In scan shift the synchronizers' first stages load from the chain, so no reset crossing
# exists there, and the tester holds both resets inactive.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["func"]
reason = "outside reset pins, each through a two-flop synchronizer in the clock domain it resets"
