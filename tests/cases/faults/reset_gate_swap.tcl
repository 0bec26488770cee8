# Deliberate test bug for the reset fan-out check: the record valid's gate takes the
# control reset, so rec_tvalid no longer falls with rst_core_n.
set block [ord::get_db_block]
set gate [$block findInst eco_gate_rec_tvalid]
set control [[$block findInst eco_gate_cfg_awready] findITerm B]
[$gate findITerm B] disconnect
[$gate findITerm B] connect [$control getNet]
