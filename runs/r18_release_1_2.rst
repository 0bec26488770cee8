r18: release 1.2
================

Release 1.2 adds the reset ECO layouts to the two released ones. The release run
rebuilds all four configurations from a clean checkout with ``make signoff``, then runs
the own checks' and hand-off reports' known-bad inputs, and ``--release`` on both ECO
configurations.

First attempt
-------------

A clean clone of commit daae1f0 (build folder emptied first) rebuilt ``pau`` and
``pau_compact`` with **SIGNOFF PASS** each, and then failed on ``pau_eco``::

    ERROR size         0 of 1 items passed
          error run: files.synth: there is no file build/eco_synth/pau.v
    ERROR equiv        0 of 1 items passed
    ERROR gatesim      12 of 13 items passed
    FAIL  record       15 of 16 items passed
          fail measured: 1 recorded figures were not measured: synth_cells
    SIGNOFF FAIL pau_eco (not signed off): 26 passed; failed: gatesim, size, equiv, record; open: crossings

The synthesis of the patched RTL, which the ECO configurations name as their reference
netlist, was made only by ``make eco-synth`` and CI, and no target of ``make signoff``
asked for it; the working tree had it from earlier runs. The ECO configurations'
sign-off target now depends on it (commit 2625c53), and the run was stopped and started
again on a new clone.

Second attempt
--------------

A clean clone of commit 2625c53, with an empty build folder, ran ``make signoff`` (74
minutes), then ``make own-checks-faults`` and ``make handoff-faults`` for each
configuration, then ``signoff run --release`` for both ECO configurations on the same
build.

::

    SIGNOFF PASS pau: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS pau_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF OPEN pau_eco (not signed off): 30 passed; open: crossings; not applicable: antenna, rebuilt, levels
    SIGNOFF OPEN pau_compact_eco (not signed off): 30 passed; open: crossings; not applicable: antenna, rebuilt, levels
    SIGNOFF EXIT 0

===================  ====================  =================  ===========================
configuration        routed database       sign-off           release flag
===================  ====================  =================  ===========================
``pau``              ``b701286783b185f9``  PASS, record 17    passed in r12 (release 1.0)
``pau_compact``      ``48770cca74b14271``  PASS, record 17    passed in r15 (release 1.1)
``pau_eco``          ``0780c77c3b788644``  OPEN, record 17    FAIL: crossings only
``pau_compact_eco``  ``6885d5933ab89e3d``  OPEN, record 17    FAIL: crossings only
===================  ====================  =================  ===========================

The release databases have the hashes of releases 1.0 and 1.1, and the ECO databases
those of r17, so the ECO script gave the same layout from a rebuilt start. The record
check held each configuration to its figures in ``runs/signoff.csv``. The only item
open in the ECO configurations is the crossing entry that the command cannot express
(r16), which ``signoff/pending`` holds with a ``tool:`` reason; with ``--release``,
where nothing may be open, it fails them::

    FAIL  crossings    3 of 4 items passed
          fail other/rst_core_n: ... matches no crossing that an earlier entry has not taken
    SIGNOFF FAIL pau_eco (not signed off): 30 passed; failed: crossings; not applicable: antenna, rebuilt, levels

Every own check passed on all four layouts (scan shift, four-state reset on the RTL,
clock insertion and skew at SS and FF, utilization and SLVT share, window and ring
paths, hold at FF, and on the ECO layouts the four-state reset on the final netlist, the
reset fan-out and the reset falls). All 38 known-bad inputs failed their checks: six
for each release configuration, nine for each ECO configuration and two hand-off
report faults for each configuration.

The release flag was not run again on ``pau`` and ``pau_compact``, whose databases and
figures equal those that passed it in r12 and r15.
