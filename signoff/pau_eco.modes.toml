# The reset ECO: the patched sources in build/eco_src (make eco-src), their modes and
# crossings, for pau_eco.toml and pau_compact_eco.toml.
design = "eco/design.json"

[[mode]]
name = "func"
sdc = ["build/eco_src/constraints/pau_func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco_src/constraints/pau_shift.sdc"]

# Each reset pin also reaches the gates of its domain's valid and ready outputs. The
# gates feed only output ports, and the partner of each interface is in reset with the
# block, so no running register samples the fall.
[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_ctrl_n"]
to = ["pix_tready", "ref_tready", "dec_tvalid", "rec_tvalid", "cfg_awready", "cfg_wready", "cfg_bvalid", "cfg_arready", "cfg_rvalid", "cfg_irq"]
modes = ["func"]
reason = "reset pins to the gates of the valid and ready outputs, which drive ports only; every interface's partner shares the block's reset of its domain"

# In scan shift the synchronizers' first stages load from the chain, so no reset crossing
# exists there, and the tester holds both resets inactive.
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_ctrl_n"]
modes = ["func"]
reason = "outside reset pins, each through a two-flop synchronizer in the clock domain it resets"
