r03: port buffers and the hold margin at sign-off
===================================================

Run r02 passed slack and clocks but failed sign-off's port check on 152 ports. This
record covers the two rounds that closed it and the hold miss that the first round
uncovered.

Port buffers
------------

Synthesis wires many inputs straight to logic (``cfg_araddr``, ``cfg_wdata``,
``pix_tdata``, ``ref_tdata``) and some outputs straight from it (``cfg_rdata``). The
clock tree stage now puts a BUFx2 beside the pin of every port whose net meets a cell
that is neither a buffer nor an inverter, or whose output net also feeds logic inside
(285 ports). The first round still failed on three ports::

    fail port_buffers: 3 ports meet logic with no buffer or pad between: dec_tready, rst_core_n, rst_ctrl_n

Setup repair had removed the buffers between each reset and its synchronizer, and the
one behind ``dec_tready``, as buffers that gain nothing. Every port buffer, new or
already in the netlist (538 in all), is now marked dont-touch before repair.

Hold at FF
----------

With the port buffers in place sign-off found two ends short at FF in both modes::

    fail hold/func/FF: -0.003542 ns (at least 0), u_cfg.committed[224]$_SDFF_PP0_/QN to
        u_pix_in.snap_port[224]$_DFF_P_/D; 2 of 19265 endpoints miss, by 0.005129 ns in all

The flow's own timing on its extraction gave the same path +0.2 ps. The difference is in
the capture clock: sign-off reads the ``clk_core`` branch behind ``u_pix_in.u_snap_gate``
at 186.2 ps where the flow reads 182.7 ps. The path is a configuration to core crossing,
which carries the 40 ps hold uncertainty between the clocks.

The ECO round now counts every end within 6 ps of a hold miss as a miss (48 ends at FF).
Repair with a margin of zero or more also pads ends that meet hold narrowly, which put
1,298 cells on those 48 ends, so the 6 ps are added to the hold uncertainty during the
repair instead, and the constraints are read again after it. That added 278 cells.

Results
-------

``signoff run signoff/pau.toml --only slack,electrical,clocks``, each round on a new GDS:

===============================  ============  ============  ============
figure                           r02           r03a          r03b
===============================  ============  ============  ============
ports without a buffer           152           3             0
setup slack, func SS             +57.0 ps      +53.3 ps      +53.3 ps
hold slack, func FF              +1.2 ps       -3.5 ps       +1.1 ps
hold slack, func SS              +16.9 ps      n/a           +19.0 ps
mean clock arrival SS, core      284 ps        n/a           277 ps
mean clock arrival SS, control   286 ps        n/a           282 ps
clock skew (sign-off)            27 ps         n/a           34 ps
port skew (sign-off)             13.6 ps       n/a           21.4 ps
placed cells                     37,966        37,721        37,999
===============================  ============  ============  ============

Run r03a was read from the verdict lines only, so its figures beside the two failures
were not kept. The r03b run passed all three groups::

    PASS  electrical   13 of 13 items passed, 114 s
    PASS  slack        36 of 36 items passed, 114 s
    PASS  clocks       16 of 16 items passed, 382 s
    figures: period_ns=1 setup_slack_ns=0.053273 hold_slack_ns=0.001075

Hold at FF is still thin (+1.1 ps). The memories' timing views are typical only, so every
path into or out of them is an estimate.
