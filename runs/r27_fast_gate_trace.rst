r27: where the decimated output gate of pau_fast stands
========================================================

Run r22 placed the clock gate of the decimated output registers,
``u_decim.u_port_gate.u_icg``, and the 11 cells of its enable's logic at the
``dec_tready`` port buffer (setting ``gates_at_ports``), yet the final layout had the gate
58 um below the buffer. This record traces the move on the stage databases of the
released ``pau_fast`` layout (r25, database hash f2181521518d2d7d) and decides whether the
gate should be held at the buffer. Nothing in the flow changed, so the hash stands.

Stage by stage
--------------

Cell centres in um. The ``dec_tready`` pin is at (66.83, 164.93) in every stage.

============  ==================  =======================  ==============
stage         gate                port buffer              gate to buffer
============  ==================  =======================  ==============
placement     (72.198, 162.405)   not yet inserted         n/a
clock tree    (72.198, 103.005)   (71.847, 161.595)        58.9
routing       (72.198, 103.005)   (71.847, 161.595)        58.9
ECO round     (72.198, 103.005)   (71.847, 161.595)        58.9
============  ==================  =======================  ==============

The tree step's commands were run again on a copy of the placed database with the gate's
position printed after each command that can move a cell. The copy reproduced the
released step exactly (same timing lines, 39,854 placed cells, same final position):

=========================================  ==================  ==============
after                                      gate                gate to buffer
=========================================  ==================  ==============
``gates_at_ports`` placement               (72.333, 162.540)   0.6
detailed placement                         (72.954, 162.405)   1.4
``clock_tree_synthesis``                   (72.198, 103.005)   59.5
clock balance, delay buffer, repairs       unchanged           58.9
=========================================  ==================  ==============

The tree builder re-places every movable clock gate as a node of its tree, without a
message in the log. With the gate set FIRM, LOCKED or dont_touch before the call it
stays at the buffer. Of the 53 clock gates, 52 moved in that call, most by about 2.5 um,
and four by 36 to 77 um (the two ``u_pix_in`` FIFO gates, this gate and
``u_decim.u_hold_gate``). The gate lands beside the root of its own subtree, about 7 um
above the centroid of its 138 registers (128 ``dec_tdata``, 9 ``dec_tuser`` and
``dec_tlast``; ``dec_tvalid`` is on the free tree, so r22's count of 139 was one high).
The rule by which the builder picks the spot was not established. The enable logic on
the ``dec_tready`` side stays at the buffer, so the enable crosses the 58 um once,
through one BUFx6f.

Would holding the gate gain margin?
-----------------------------------

Sign-off of the released layout (r25, func mode):

==========================================  ============  ===========================
figure                                      slack (ps)    path
==========================================  ============  ===========================
worst setup at SS                           +33.4         ``u_activity.row_s2[1]``
``dec_tready`` to the gate's enable, SS     +39.5         6.1 above the worst
worst hold at FF                            +13.2         ``u_cur_buf`` work block SI
the gated registers' worst hold, FF         +13.6         gated to gated
==========================================  ============  ===========================

Held at the buffer, the enable would lose the BUFx6f and its wire, about 24.5 ps, while
the gate's clock would take some 58 um more wire up and the gated clock as much back
down. The tree step was run once more with the gate locked at the buffer, at the flow's
placement estimates at SS:

=========================================  ============  ==========  ======
tree step, SS                              as released   gate held   change
=========================================  ============  ==========  ======
``dec_tready`` to the enable               +24.9         +44.4       +19.5
gate clock arrival                         210.4         218.1       +7.7
gated registers' mean clock                340.7         375.5       +34.8
port registers' mean after the balance     231.3         259.8       +28.5
=========================================  ============  ==========  ======

The port registers' mean must end within 10 ps of 234.1 ps at this step, so the held gate
stops the tree step at its clock balance (the step was run with that stop turned into a
message to get the rest of the figures). The balance only adds delay at the root, so it
cannot take the 25.7 ps back.

Decision
--------

The gate is left where the tree builder puts it. Its path is not binding (6.1 ps above the
worst setup, which does not pass through it), the worst hold and the gated registers'
hold do not depend on its place, and holding it would make the core tree about 24 ps
later, which the clock balance against release 1.0 cannot absorb. The setting's comment,
the plan's speed grade section and the integration notes now say where the gate stands.

Not done: routing, the ECO round and sign-off with the gate held (no reason to build it
after the tree step's figures), and the builder's placement rule for gates.
