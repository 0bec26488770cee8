# Trial: the decimated output registers' gate beside the dec_tready buffer.
set gates_at_ports {u_decim.u_port_gate.u_icg dec_tready}
