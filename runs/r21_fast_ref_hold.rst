r21: hold delay for ref_tdata on the data branch
=================================================

The ring's input registers load ``ref_tdata`` through a mux whose select is the
``ref_tvalid`` and ``ref_tready`` enable, and the mux drives the register's D pin. Hold
repair puts its cells at the failing end's D pin, so the cells that ``ref_tdata`` needs at
FF also sit on the enable's path, which sets up at SS (r20: 82 ps of them on the worst
``ref_tvalid`` path). The fix gives each data bit its own delay ahead of the mux, so that
the data branch meets hold before the repair runs. A setting of the clock tree step
(``data_delay_ports``) names the ports and the delay cell; the release layouts do not set
it.

Attempt 1: the port buffers as delay cells
------------------------------------------

Each ``ref_tdata`` port buffer became an ``HB4xp67``, with the ECO round's hold margin
raised from 12 to 13 ps for the spread seen in r20. Hold at FF went to +12.6 ps and no
hold cell stood on the ring's D pins any more, but the delay cell now drove the wire from
the pin down the memory channel to the ring (11.7 fF)::

    port_buffer_ref_tdata_120_/Y (HB4xp67_ASAP7_75t_L)   slew 223.6   delay 167.9
    setup/func/SS  +0.011722 ns  ref_tdata[120] to u_ref_ring.in_data[120]$_DFFE_PP_/D

Attempt 2: delay cells at the loads
-----------------------------------

The port buffers stay ``BUFx2`` and drive the wire, and an ``HB4xp67`` goes in front of
each bit's loads, placed beside them. On the layout of r22 (c) the worst ``ref_`` paths
at SS were ``ref_tvalid`` paths at +27.7 ps, with the ``ref_tdata`` ones behind them. On
the layout after attempt 2, ``ref_tdata[74]`` met hold at FF into its register by 32.9 ps
in this flow's extraction; the other bits were not listed one by one.

The enable's own hold path (``ref_tvalid`` to the D pins, about 60 ps at FF) still takes
one ``BUFx2`` on its trunk and ``HB1xp67`` cells on some D pins from the tree step's
repair at 14 ps. That repair works on placement estimates, and its cells stay.

=====================================  =====  =========  =========
figure                                 r20    attempt 1  attempt 2
=====================================  =====  =========  =========
worst ``ref_`` setup at SS (sign-off)  +8.8   +11.7      +27.7
hold at FF (sign-off, whole layout)    +9.97  +12.6      +13.2
=====================================  =====  =========  =========

The ``dec_tready`` class then set the layout's setup (r22). Attempt 2's figures are from
the layouts of r22 (c) and (d), with the other changes of r22 and r23 in.
