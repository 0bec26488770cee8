# SPEED GRADE AT 1.1 GHZ
# The reset ECO's design with a 909 ps core clock, in the release outline, pins and grid.
# Only what differs from the release settings is set here; every stage reads it after
# them.

# FLOORPLAN
set die_from_frozen 1

# PINS
set pin_source $::env(RELEASE_PINS)

# CLOCK TREE
# The ring's input registers take ref_tdata through the D pin that the late ref_tvalid
# enable also reaches, so hold delay at that pin slows the enable as well (run r20: 82 ps
# of delay cells on the worst ref_tvalid path). Each data bit gets its delay cell in front
# of its loads instead, so hold at FF is met on the data branch alone.
set data_delay_ports {ref_tdata* HB4xp67_ASAP7_75t_L}

# The gate of the decimated output registers samples dec_tready, whose budget counts
# from the registers' mean clock arrival, at its own clock pin about 150 ps ahead of that
# mean (run r21: -4.5 ps). One buffer in front of the gate's clock pin gives its enable
# 20 ps more and clocks its registers as much later, within the clock check's bounds.
set gate_clock_delay {u_decim.u_port_gate.u_icg BUFx4_ASAP7_75t_L 1}

# ECO
# The first layout read hold at FF 2.6 ps lower in sign-off than in this flow's
# extraction (9.97 against 12.6 ps on ref_tdata[30], run r20), more than the release's
# 2 ps. The round works to 10 ps for the chip plus 3 ps of spread, as the compact outline.
set eco_hold_margin 13
