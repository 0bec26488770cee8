# Trial: one buffer in front of the decimated output registers' gate.
set gate_clock_delay {u_decim.u_port_gate.u_icg BUFx4_ASAP7_75t_L 1}
