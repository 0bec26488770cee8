# RELEASE OUTLINE
# Settings of the layouts that take release 1.0's slot, pau and the speed grade, read
# after the common settings.

# CLOCK BALANCE
# The chip balances its partners to release 1.0's mean clock arrival at the port
# registers, and a new netlist moves the tree: the speed grade came out 15 ps later and
# then 12 ps earlier than it between runs r22 and r23, and release 1.5's pau 13.4 ps
# earlier (run r34). The tree step's own estimate of that mean on the release layout is
# 234.1 ps (both corners loaded, placement parasitics), so each layout is brought to it.
set port_mean_target 234.1

# From estimate to routed wires that mean moved about 10 ps otherwise than on the release
# (run r23), and one buffer more or less at the root moves it by about 20. The ECO round
# compares it again with the same figure on the routed release layout and sizes the root
# buffer to it. The SLVT sizes are about 4 ps faster than the LVT ones, which the speed
# grade needed to come within the window (run r34: 237.3 ps with the fastest LVT size that
# keeps the port net within its limit, 233.2 ps with its SLVT twin).
set port_mean_routed_target 228.4
set root_trim_cells {}
foreach flavour {L SL} {
    foreach size {2 3 4 4f 5 6f 8 10 12f 16f} {
        lappend root_trim_cells BUFx${size}_ASAP7_75t_$flavour
    }
}

# The control clock's root buffers bring its mean to the core's, in steps of about 25 ps
# a buffer, which left the speed grade's port registers 12.6 ps after release 1.0's at SS
# with three (run r32), past the 10 ps that the chip allows. The ECO round sizes them
# together.
set control_trim_cells $root_trim_cells
