r20: the speed grade's trial placement and first layout at 909 ps
==================================================================

``make CONFIG=pau_fast place``, then ``gds``, in the working tree of commit 06c4995: the
reset ECO's RTL, synthesized at 909 ps with the grade's constraints (the ECO's, with the
clocks at 909 and 1,818 ps and the reset bounds at one period), floorplanned in the
frozen release die with every pin copied from the release's placed DEF, scan flops and
clock gates in, 5% OCV and the uncertainty of sign-off. Every other setting was the
release's.

Synthesis and placement
-----------------------

Synthesis gave 31,137 cells (31,007 at 1.0 GHz) and 17,657.0 um2 with the memories
(17,646.2), so the starting utilization stayed at 45.9%. Its estimate put the ring's
input registers 163 ps short, behind the 140-load enable of ``ref_tvalid``, which layout
buffers. After placement, with ideal clocks, one end failed::

    TIMING clk_core max: worst -20.8 ps, total negative -20.8 ps, 1 failing ends
    TIMING clk_ctrl max: worst 528.9 ps, total negative 0.0 ps, 0 failing ends
    CELLS 33550 placed, 5827.2 um2, SLVT 4.1%

``scripts/report_path_classes.tcl`` on the placed database, functional mode with
``scan_en`` held as sign-off holds it, ends within 30 ps of a miss::

    class                                          worst_ps     ends  failing
    u_activity -> u_activity                          -23.6        6        1
    u_ref_ring -> u_search.u_search_ctl                 2.4       16        0
    ref_* -> u_ref_ring                                 7.6       20        0
    u_decim -> dec_*                                   26.6        1        0

Against the plan's estimates from the release figures, the ``ref_`` inputs did far better
than -51 ps and ``dec_tready`` did not show within 30 ps. Ideal clocks count every input
from a clock at 0, so the classes at the ports were judged again on the routed layout.

First layout
------------

The release's clock tree, routing and ECO settings took the placement to GDS in about a
minute. ``signoff run signoff/pau_fast.toml --only timing,frozen`` on it passed every
item, frozen 3 of 3 (pins, pin order, outline against the release's final DEF)::

    setup/func/SS   +0.006414 ns  dec_tready to u_decim.u_port_gate.u_icg/ENA
    hold/func/FF    +0.009968 ns  ref_tdata[30] to u_ref_ring.in_data[30]$_DFFE_PP_/D

=======================================  ===========  ===================
path class                               estimate     first layout (SS)
=======================================  ===========  ===================
``dec_tready`` to the output gate        -9           +6.4
``ref_tvalid`` to the ring's input       -51          +8.8
``u_activity`` internal                  unknown      +25.7
hold at FF, ``ref_tdata`` into the ring  +13.6 (r12)  +9.97
=======================================  ===========  ===================

Two findings set the next runs:

- The worst ``ref_tvalid`` path carried 82 ps of hold delay cells (``HB3xp67`` and
  ``HB1xp67``) on the ring input register's D pin, which the enable shares with the data
  bit: hold repair for ``ref_tdata`` slowed the enable (r21).
- Hold at FF read 9.97 ps, under the 10 ps that the block keeps for the chip, where this
  flow's extraction had read 12.6 ps, a spread of 2.6 ps against the 2 ps that the
  release's round allows for (r21).

Release 1.0's clock balance
---------------------------

``make CONFIG=pau check-clock`` with the new balance part, on the release database
(``b701286783b185f9``, that of r12), measured the mean clock arrival at the registers on
the interfaces' paths, midway between early and late, without derates. These are the
references that the grade must keep within 10 ps:

==========  ================  =========  =========
clock       port registers    SS (ps)    FF (ps)
==========  ================  =========  =========
clk_core    534               281.5      166.3
clk_ctrl    95                284.1      163.9
==========  ================  =========  =========

Not run here: the rest of sign-off, the own checks and the balance check on the grade.
