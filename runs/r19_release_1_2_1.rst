r19: release 1.2.1
==================

Release 1.2 left both ECO configurations open on one crossing entry. We took that entry
out, specified the frame tag counter as the frozen RTL keeps it and added a test and a
fault for it, then rebuilt all four configurations from a clean checkout and ran
``--release`` on both ECO configurations.

Crossings
---------

The ECO configurations named the reset pins' fan-out to the ten output gates in a
crossing entry of scheme ``other``. The check searches crossings into registers, and the
pins reach no register but the first stages of their synchronizers, so the entry matched
nothing and the check failed it. Before, in r18 with ``--release``::

    FAIL  crossings    3 of 4 items passed
          fail other/rst_core_n: ... matches no crossing that an earlier entry has not taken
    SIGNOFF FAIL pau_eco (not signed off): 30 passed; failed: crossings; not applicable: antenna, rebuilt, levels

Commit 7637a86 removed the entry and the two pending rows. ``signoff run --only
crossings``, each with its own ``--out``, on the routed ECO databases of the working
tree (the databases of r17 and r18)::

    PASS  crossings    3 of 3 items passed, 62 s         (pau_eco)
    PASS  crossings    3 of 3 items passed, 61 s         (pau_compact_eco)

    mode  from       clock         to                 clock     entry
    func  rst_core_n asynchronous  u_rst_core.stage1  clk_core  reset/rst_core_n
    func  rst_ctrl_n asynchronous  u_rst_ctrl.stage1  clk_core  reset/rst_core_n
    func  rst_ctrl_n asynchronous  u_rst_tag.stage1   clk_core  reset/rst_core_n

A whole sign-off of both on the same tree, still with release 1.2's test patch, then
gave ``SIGNOFF PASS pau_eco: 31 passed`` (1,188 s) and ``SIGNOFF PASS pau_compact_eco: 31
passed`` (1,135 s). The reset fan-out check and the pins' ``set_max_delay`` bounds are
unchanged.

Frame tags
----------

The tag counter advances when the decimator takes a start of frame. The test patch's
new ``tag_cut`` test holds ``dec_tready`` low at the last quarter line of frame 1 of the
geometry case, so the decimator cannot close that frame, lets frame 2's start of frame
be taken on ``pix_``, checks that ``pix_tready`` stays low for 16 cycles and then drops
``rst_core_n``. The next frame's first beat on ``dec_`` must carry the last tag seen
there plus one. The ECO configurations already had twelve bench runs, the most the
sign-off takes (a thirteenth failed the design check: ``13 runs (at most 12)``), so the
test runs at the end of the resets run. From the release run's bench::

    test resets,reset_ports,tag_cut, seed 1, clk_core period 1.000 ns
    tag_cut: start of frame 2 taken on pix_ at cycle 111172, last start on dec_ had tag 3
    tag_cut: frame after the cut has tag 4 on dec_
    resets,reset_ports,tag_cut: 201 records, 36918 pixel beats, 770 reference beats in 126618 cycles

The fault ``tests/faults/tag_at_port.patch`` counts at the handshake on ``pix_`` and
gives each frame the count from its own handshake, so tags are unchanged in normal
traffic. It failed that run and passed the other eleven::

    tag_at_port  caught by bench:run/test=resets,reset_ports,tag_cut,seed=1: BENCH FAIL:
                 tag_cut: frame after the cut has tag 5 on dec_, expected 4, one more than tag 3
                 of the last start of frame on dec_ before the core reset

====================================  ==========  ==========
bench of ``pau_eco``                  before      after
====================================  ==========  ==========
runs                                  12          12
bench check, with the model's build   30.4 s      34.3 s
simulation of all runs                6.08 s      6.64 s
====================================  ==========  ==========

The bench times are from ``--only design,bench`` runs on the working tree before and
after the test was added; the release run's simulation of all runs took 6.36 s.

Release run
-----------

A clean clone of commit eda9544, with an empty build folder, ran ``make signoff`` (86
minutes, while CI ran on another clone for its first ten), then ``make
own-checks-faults-one handoff-faults`` for each configuration, then ``signoff run
--release`` for both ECO configurations on the same build.

::

    SIGNOFF PASS pau: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS pau_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS pau_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS pau_compact_eco: 31 passed; not applicable: antenna, rebuilt, levels

===================  ====================  ==================  ==========================
configuration        routed database       sign-off            release flag
===================  ====================  ==================  ==========================
``pau``              ``b701286783b185f9``  PASS, record 17     passed in r12 (release 1.0)
``pau_compact``      ``48770cca74b14271``  PASS, record 17     passed in r15 (release 1.1)
``pau_eco``          ``0780c77c3b788644``  PASS, record 17     passed in r19
``pau_compact_eco``  ``6885d5933ab89e3d``  PASS, record 17     passed in r19
===================  ====================  ==================  ==========================

The four databases have the hashes of r18, since nothing that builds them changed. The
figures of the ECO configurations equal their rows in ``runs/signoff.csv`` to the last
digit, coverage (99.35% of lines, 98.30% of branches) and mutants (27 of 30 and 18 of
20, the survivors of r07) included. The sign-off's fault check caught all five faults of
each ECO configuration (the released RTL, the review's three and ``tag_at_port``) and
the three of each release configuration.

Every own check passed on all four layouts, and all 38 known-bad inputs failed their
checks: eight for each release configuration and eleven for each ECO configuration,
counting the two hand-off report faults of each.

``signoff run --release``, each with its own ``--out``, on the same build::

    PASS  crossings    3 of 3 items passed, 193 s
    PASS  faults       5 of 5 items passed, 116 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS pau_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS pau_compact_eco: 31 passed; not applicable: antenna, rebuilt, levels

The whole release run took 128 minutes.

Not run: the release flag on ``pau`` and ``pau_compact``, whose databases and figures
equal those that passed it in r12 and r15, and a gate-level simulation with delays.
