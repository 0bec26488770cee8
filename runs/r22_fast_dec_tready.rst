r22: the dec_tready class
=========================

The decimated output registers (139 of them, ``dec_tdata`` and its companions) are
clocked through one gate, ``u_decim.u_port_gate.u_icg``, whose enable is
``hold_valid && (!dec_tvalid || dec_tready)``. The gate samples the enable at its own
clock pin, and the tree puts that pin about 140 ps ahead of the registers' mean, because
the registers spread some 100 um down the memory channel below the ``dec_`` pins and the
gated branch takes three levels. The port budget counts from the registers' mean, so
``dec_tready`` has 140 ps less than a register input would, and the gate's setup time is
52 ps at SS. On the layout with r21's first fix it failed::

    fail setup/func/SS: -0.004527 ns, dec_tready to u_decim.u_port_gate.u_icg/ENA
    dec_tready (in) 0.8862 / port_buffer_dec_tready 0.9191 / AO21x2 0.9435 /
    INVx5 0.9561 / INVx6 0.9740 / u_icg/ENA 0.9776; gate clock at 1.0595

The inverter pair drives the 95 um from the port down to the gate. Four attempts, each
judged by ``signoff --only slack``:

a. The gate alone beside the port's buffer (trial ``gate_at_port``): -3.7 ps. The enable
   logic stayed where placement had put it, so the wire only moved.
b. One ``BUFx4`` in front of the gate's clock pin (trial ``gate_skew``): +11.7 ps, with
   ``ref_tdata`` then the worst path. As the main setting it gave +10.5 ps, but it
   clocked the gate's registers 32 ps later (mean 311.7 against 279.2 ps on release 1.0),
   more than the plan's 20 ps of useful skew, and the port registers' mean came out
   15.1 ps late at SS, which fails the clock balance (r23).
c. The gate and the 11 cells of its enable's logic placed at the port's buffer
   (``gates_at_ports``): +5.9 ps. In the final layout the gate stood 58 um below the
   buffer, with its enable logic beside the buffer, so a shorter wire remained. Which step
   moved the gate back was not traced.
d. As (c), with one ``BUFx2`` in front of the gate's clock pin (``gate_clock_delay``),
   about 12 ps: +33.4 ps at SS, and the worst path moved to ``u_activity``. The balance
   step of r23 takes the later registers back into the mean.

=================================  =========  =========  =========  =========
figure (sign-off, SS / FF)         (a)        (b)        (c)        (d)
=================================  =========  =========  =========  =========
setup at SS, whole layout          -3.7       +10.5      +5.9       +33.4
``dec_tready`` to the gate         -3.7       above      +5.9       above
hold at FF, whole layout           +10.2      +8.2       +13.2      +13.2
port registers' mean, core, SS     -0.9       +15.1      -1.8       +1.8
=================================  =========  =========  =========  =========

(d) is the grade's setting. The hold of (b), 8.2 ps at a memory input, is taken up in
r23. The gate buffer of (d) delays 139 of the 534 core port registers, so their own
offset from the mean is the figure that the clocks check of sign-off holds within 5% of
the period. That check passed 16 of 16 items on the layout of (c); r24 gives the final
layout's.
