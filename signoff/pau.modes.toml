# The released design: its sources, modes and crossings, for pau.toml and pau_compact.toml.
design = "design.json"

[[mode]]
name = "func"
sdc = ["constraints/pau_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pau_shift.sdc"]

# In scan shift the synchronizers' first stages load from the chain, so no reset crossing
# exists there, and the tester holds both resets inactive.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["func"]
reason = "outside reset pins, each through a two-flop synchronizer in the clock domain it resets"

