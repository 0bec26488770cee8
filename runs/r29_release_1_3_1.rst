r29: release 1.3.1
==================

A clean clone of commit 24fe87e with an empty build folder ran ``make signoff``, then
``make -k CONFIG=... own-checks-faults-one`` and ``handoff-faults`` for each of the five
configurations beside ``signoff run signoff/pau_fast.toml --release`` on the same build.
The run took 118 minutes, ``make signoff`` 102 of them (81 in r25; the timed simulation
adds about 5 minutes to each configuration with the ECO's RTL).

Sign-off
--------

::

    SIGNOFF PASS pau: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS pau_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS pau_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS pau_compact_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS pau_fast: 31 passed; not applicable: antenna, rebuilt, levels

The record check held each configuration to its rows of ``runs/signoff.csv`` (17 of 17),
every own check passed in all five, and ``make signoff`` ended with status 0. With the
release flag on ``pau_fast``::

    PASS  frozen       3 of 3 items passed
    PASS  faults       5 of 5 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS pau_fast: 31 passed; not applicable: antenna, rebuilt, levels

===================  ================  ==================  ===============
configuration        routed database   setup SS / hold FF  release's hash
===================  ================  ==================  ===============
``pau``              b701286783b185f9  +40.0 / +12.3 ps    unchanged (r12)
``pau_compact``      48770cca74b14271  +55.8 / +11.2 ps    unchanged (r15)
``pau_eco``          0780c77c3b788644  +41.3 / +12.3 ps    unchanged (r17)
``pau_compact_eco``  6885d5933ab89e3d  +55.8 / +11.2 ps    unchanged (r17)
``pau_fast``         f2181521518d2d7d  +33.4 / +13.2 ps    unchanged (r24)
===================  ================  ==================  ===============

New own checks
--------------

The timed simulation passed its four runs on each of the three layouts with the ECO's
RTL, with the falls of r28 to the picosecond (slowest 336 / 213 ps on ``pau_eco``,
304 / 182 ps on ``pau_compact_eco``, 300 / 156 ps on ``pau_fast``, at SS / FF), both
scan loads at every chain's stitched length, every delay and check of the files applied
and no timing check fired. The reset fan-out check found the gates by connectivity::

    RESET rst_core_n: 1 registers ({u_rst_core.stage1$_DFF_P_}), 4 ports through 4 gates, 13 nets
    RESET rst_ctrl_n: 2 registers ({u_rst_ctrl.stage1$_DFF_P_} {u_rst_tag.stage1$_DFF_P_}), 6 ports through 5 gates, 16 nets

on ``pau_fast``, and 4 and 6 gates on both ECO layouts.

Known-bad inputs
----------------

All 71 known-bad inputs of the own checks and hand-off reports failed them on their
findings, none passed and none failed on something else:

===================  =====  ==========================================================
configuration        count  new since r25
===================  =====  ==========================================================
``pau``              10
``pau_compact``      9
``pau_eco``          17     timed: release netlist, slowed gate, foreign parasitics,
                            scan enable 50 ps early, gate on the control reset
``pau_compact_eco``  17     the same five (release 1.1's compact netlist as the release
                            netlist)
``pau_fast``         18     timed: the first four; fan-out: synthesized gate removed
===================  =====  ==========================================================

The clock balance faults of ``pau`` and ``pau_fast`` were part of the run this time. The
sign-off's fault check caught 3 of 3 in each release configuration and 5 of 5 in each
ECO configuration and in ``pau_fast``.

Not run here: ``--release`` on the four released configurations, whose databases and
figures are those of their own release runs.
