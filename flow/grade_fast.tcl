# SPEED GRADE AT 1.1 GHZ
# The reset ECO's design with a 909 ps core clock, in the release outline, pins and grid.
# Only what differs from the release settings is set here; every stage reads it after
# them.

# PINS
set pin_source $::env(RELEASE_PINS)

# CLOCK TREE
# The ring's input registers take ref_tdata through the D pin that the late ref_tvalid
# enable also reaches, so hold delay at that pin slows the enable as well (run r20: 82 ps
# of delay cells on the worst ref_tvalid path). Each data bit gets its delay cell in front
# of its loads instead, so hold at FF is met on the data branch alone.
set data_delay_ports {ref_tdata* HB4xp67_ASAP7_75t_L}

# The gate of the decimated output registers samples dec_tready at its own clock pin,
# which the tree puts about 140 ps ahead of its registers (run r22: -4.5 ps). The gate and
# the logic of its enable are placed at the port's buffer, and one small buffer in front
# of the gate's clock pin gives the enable about 12 ps more. Its registers are clocked as
# much later, which the clock balance below takes back into the mean (run r22: +33.4 ps
# at SS against +5.9 without). The tree builder then moves the gate 58 um down to the root
# of its own subtree, while the enable's logic stays at the buffer, and the enable still
# meets by 39.5 ps at SS (run r25). Held at the buffer, the gate made the core tree about
# 24 ps later, more than the clock balance can take back (run r27), so it is not held.
set gates_at_ports {u_decim.u_port_gate.u_icg dec_tready}
set gate_clock_delay {u_decim.u_port_gate.u_icg BUFx2_ASAP7_75t_L 1}

# Six memory branches hang from one first-level net of the core tree, four of them at its
# far end, and their BUFx12f inputs took its slew to 84.3 ps at SS against 80. A BUFx6f
# first stage reads 69.5 ps on the same routes.
set memory_branch_first_buffer BUFx6f_ASAP7_75t_L

# ECO
# The first layout read hold at FF 2.6 ps lower in sign-off than in this flow's
# extraction (9.97 against 12.6 ps on ref_tdata[30], run r20), more than the release's
# 2 ps. The round works to 10 ps for the chip plus 3 ps of spread, as the compact outline.
# At the memories' inputs, behind their long clock branches, the spread reached 5.5 ps
# (8.2 against 13.7 ps on a current buffer's write data, run r23), so they get 16.
set eco_hold_margin 13

# The release 1.5 layout met setup in this flow's extraction, but sign-off read
# ref_tdata[82] to the ring's input register at -3.0 ps (its hold delay cell and the
# register's enable gate, run r33). The routed repair keeps 10 ps of setup at SS.
set eco_setup_margin 10
set memory_hold_margin 16

# The first round's 861 hold cells moved enough of the design that three ends fell back
# under the margin (4.8 ps on ref_tvalid to the ring, run r23). A second round starts
# from the first one's extraction and mends what is left.
set eco_rounds 2
