# The reset ECO: the patched sources in build/eco_src (make eco-src), their modes and
# crossings, for pau_eco.toml and pau_compact_eco.toml.
design = "eco/design.json"

# Every mode reads the transition limits of the specification (Clocks, Transition limits):
# 80 ps on the clock paths and 160 ps on the data paths at SS. The sign-off then requires
# the constraints to set a limit no looser than the data figure.
[timing]
max_slew_ns = 0.16

[[mode]]
name = "func"
sdc = ["build/eco_src/constraints/pau_func.sdc", "constraints/pau_transition.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco_src/constraints/pau_shift.sdc", "constraints/pau_transition.sdc"]

# Each reset pin also reaches the gates of its domain's valid and ready outputs. Those
# gates drive output ports only, so the pins still reach no register but their
# synchronizers' first stages and there is no crossing for an entry to name: the check
# searches crossings into registers, and an entry for the gates matched none (run r16).
# The gates' side is covered by make check-reset-fanout and bounded by each pin's
# set_max_delay in the patched constraints.

# In scan shift the synchronizers' first stages load from the chain, so no reset crossing
# exists there, and the tester holds both resets inactive.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["func"]
reason = "outside reset pins, each through a two-flop synchronizer in the clock domain it resets"
