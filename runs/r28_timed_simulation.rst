r28: timed simulation of the reset falls and the scan shift
============================================================

Until now the reset ECO's gated outputs were checked in simulation without delays, 10 ps
after a pin moved, and their real falls rested on timing alone. This run simulates the
final netlists of ``pau_eco``, ``pau_compact_eco`` and ``pau_fast`` with delays and timing
checks (``make CONFIG=... check-timed-sim`` and ``check-timed-sim-fault``, working tree of
commit 2e8913c, on the databases of release 1.3, hashes 0780c77c3b788644,
6885d5933ab89e3d and f2181521518d2d7d).

Set-up
------

* SDF written by the router from the database and the sign-off's own parasitics
  (``signoff/full/parasitics/SS.spef`` and ``FF.spef`` of the configuration's sign-off
  run), with the functional constraints and the scan enable left free, so that its tree
  keeps its delays. The writer first checks that every routed net has parasitics from
  the file; the release's parasitics on the ECO database stop it (11 partly annotated
  drivers, routed nets without parasitics).
* SS with the file's maximum delays, FF with its minimum. The writer applies no derate,
  while sign-off's timing adds 5%.
* Every cell, path, wire and check of the files was applied (``pau_eco``: 39,449 cells,
  503,946 paths, 112,197 wires, 379,880 checks, 10 memories at their pins). The 126
  checks of the three synchronizers' first stages (``u_rst_core``, ``u_rst_ctrl``,
  ``u_rst_tag``, 42 each) are taken out of the simulation's copy, because their D pins
  are asynchronous by design. Four path rows of constant nets hold 0, and the full
  adders' arcs from ``CON`` to ``SN`` are carried by the paths from their inputs.
* The memories' models have no timing, so their paths and checks act at their pins.
* The ECO's bench runs the reset_ports test with the pin checks at the bound of one
  domain period. It reads and drives the ports 625 ps after each rising clock edge at
  the ports instead of 500 ps: at SS ``dec_tdata`` arrives up to 553.6 ps after the edge
  on ``pau_eco`` (571.7 ps at ``pix_tready`` on ``pau_fast``), and the first attempt,
  sampling at the falling edge, took a stale ``dec_`` beat (beat 4 of case small). The
  control bench without delays passed the same test on the same netlist.
* The scan bench loads two patterns through all eight chains with ``scan_en`` changed
  only while the clocks are stopped, the first edge exactly one core period (1,000 or
  909 ps) after the change, and two functional edges between the loads.

Falls
-----

Worst fall in simulation from each pin to its port over the test (10 falls of
``pix_tready``, 2 to 4 of the others), beside the reset falls report of the hand-off
(flow extraction, worst transition, 5% derate), in ps:

==============  ===============  ============  ============  ============  ============
configuration   output           sim SS        report SS     sim FF        report FF
==============  ===============  ============  ============  ============  ============
``pau_eco``     ``pix_tready``   313           348.1         194           226.2
                ``ref_tready``   258           263.5         153           159.4
                ``dec_tvalid``   336           373.5         213           245.1
                ``rec_tvalid``   237           272.4         128           144.9
                ``cfg_awready``  194           215.6         98            109.5
                ``cfg_wready``   191           211.2         97            107.7
                ``cfg_arready``  196           215.8         99            110.3
                ``cfg_bvalid``   193           213.2         100           109.1
                ``cfg_rvalid``   195           215.0         99            109.5
                ``cfg_irq``      178           215.4         91            105.0
compact ECO     ``pix_tready``   304           349.7         182           212.6
                ``ref_tready``   231           270.0         140           165.2
                ``dec_tvalid``   293           337.2         172           201.7
                ``rec_tvalid``   195           225.0         116           134.4
                ``cfg_awready``  190           211.9         95            105.5
                ``cfg_wready``   191           213.5         97            106.5
                ``cfg_arready``  192           214.4         96            107.8
                ``cfg_bvalid``   192           214.6         97            107.8
                ``cfg_rvalid``   192           214.7         97            108.1
                ``cfg_irq``      177           205.6         92            101.4
``pau_fast``    ``pix_tready``   215           240.5         116           125.9
                ``ref_tready``   295           320.5         154           171.4
                ``dec_tvalid``   300           323.1         156           175.4
                ``rec_tvalid``   259           290.4         137           148.1
                ``cfg_awready``  160           176.4         84            91.9
                ``cfg_wready``   160           176.8         84            92.1
                ``cfg_arready``  158           172.6         83            90.5
                ``cfg_bvalid``   184           201.3         94            104.8
                ``cfg_rvalid``   188           206.1         95            107.1
                ``cfg_irq``      184           203.2         93            106.0
==============  ===============  ============  ============  ============  ============

Every fall lies within its bound (1,000 and 2,000 ps, 909 and 1,818 ps on ``pau_fast``)
by at least 609 ps, and below the report's figure by 2 to 17%: the report takes the
worse transition, the late derate and at FF the maximum delays, the simulation only the
fall without derate. No timing check fired in any of the six reset runs.

Scan shift
----------

All eight chains shifted both patterns at their stitched lengths (1,196 or 1,197 cycles
for chains 0 to 6, 581 for chain 7) at SS and FF on all three layouts, and no timing
check fired. The enable's change one core period before the edge therefore reached
every scan flop and clock gate in time at both corners.

Known-bad inputs
----------------

Each was run on ``pau_eco`` and, but for the last, on ``pau_fast``, and each failed as it
must:

==============================================  ==========================================
input                                           failure
==============================================  ==========================================
release netlist with its own SDF, no gates      ``at power-up with both pins low,
                                                pix_tready ref_tready dec_tvalid
                                                rec_tvalid not low``
``pix_tready``'s gate at 1,500 ps (SDF copy)    ``at power-up with both pins low,
                                                pix_tready not low``
``scan_en`` changed 50 ps before the edge       3,760 checks fired on ``pau_eco`` and
                                                6,987 on ``pau_fast`` (setup of scan flops
                                                and clock gates at SS), chains wrong
release parasitics on this layout's database    the SDF writer stops: routed nets without
                                                parasitics
``pix_tready``'s ECO gate on the control reset  ``rst_core_n fell and pix_tready did not
                                                fall within 1000 ps``
==============================================  ==========================================

The first two are caught at power-up, where the bench holds both pins low from time
zero and checks the outputs at the same bound, before any pin falls in traffic: a gate
slowed past its bound fails there first, on the same arc. The check at a pin's fall in
traffic is therefore shown by the last input, an ECO netlist in which ``pix_tready``'s
gate takes the control reset through an added inverter. It passes power-up, where both
pins are low, and fails at the first fall of ``rst_core_n`` alone. That input edits the
ECO script's gate by name, so it does not run on ``pau_fast``, whose gates come from
synthesis. On ``pau_compact_eco`` the release netlist is release 1.1's compact one, its
own base. ``pau_compact_eco``'s known-bad inputs run in the release run (r29).

Run times: about 4 minutes for the four runs of a layout side by side on six cores, and
2 minutes for the known-bad inputs.

Not covered
-----------

* The memories are timed only at their pins, from their typical view.
* One extraction set serves both corners, as for sign-off.
* Only the fall is measured. A gated output that rose again within its bound would
  fail the bench, but a glitch shorter than a picosecond step would not be seen.
* The reset_ports test runs with one seed at each corner.
