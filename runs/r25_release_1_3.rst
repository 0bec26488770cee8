r25: release 1.3
================

A clean clone of commit 90d9267 with an empty build folder ran ``make signoff``, then
``make CONFIG=... own-checks-faults-one handoff-faults`` for each of the five
configurations and ``signoff run signoff/pau_fast.toml --release`` on the same build. The
run took 99 minutes, ``make signoff`` 81 of them.

Sign-off
--------

::

    SIGNOFF PASS pau: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS pau_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS pau_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS pau_compact_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS pau_fast: 31 passed; not applicable: antenna, rebuilt, levels

The record check held each configuration to its rows of ``runs/signoff.csv``, those of
``pau_fast`` from r24 included (17 of 17). Every own check passed in all five
configurations, and ``make signoff`` ended with status 0. With the release flag::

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
``pau_fast``         f2181521518d2d7d  +33.4 / +13.2 ps    that of r24
===================  ================  ==================  ===============

The speed grade's own clock check on the release build::

    CLOCK clk_core  port registers   534   283.3   281.5   10.0 PASS     (SS)
    CLOCK clk_ctrl  port registers    95   291.9   284.1   10.0 PASS     (SS)

and on ``pau`` the same check reads release 1.0's own figures (281.5, 284.1, 166.3,
163.9 ps).

Known-bad inputs
----------------

The own checks' and hand-off reports' faults were caught in every configuration: 9 in
``pau`` and ``pau_compact``, 12 in each ECO configuration and 12 in ``pau_fast``. The
clock balance fault (a reference 15 ps late) was not among them: the prerequisite that
adds it to ``own-checks-faults-one`` on ``pau`` and ``pau_fast`` named the
configurations before the Makefile set them, so it expanded to nothing. Commit 036d0fb
moved it after; in the same build, at that commit, ``make check-clock-balance-fault``
failed as it must on both (``clk_core port registers 534 281.5 296.5 10.0 FAIL`` on
``pau``, ``283.3 296.5 10.0 FAIL`` on ``pau_fast``), which makes 56 of 56. The sign-off's
fault check caught 3 of 3 in each release configuration and 5 of 5 in each ECO
configuration and in ``pau_fast``.

CI
--

``.ci/run`` on a clean clone of commit 9978556 with an empty HOME passed in 8 minutes 49
seconds, the speed grade's lock, design and bench checks, placement, floorplan checks,
feed points, early sign-off and equivalence (``EQUIVALENT``) included.

Not run here: ``--release`` on the four released configurations, whose databases and
figures are those of their own release runs.
