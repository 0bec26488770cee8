r15: release 1.1 from a clean checkout
======================================

Release 1.1 adds the compact derivative (configuration ``pau_compact``) to release 1.0,
which stays as released. The release run cloned commit db11836 into an empty folder
beside the project, with ``build/`` a link to an empty cache folder, and ran::

    make signoff
    signoff run signoff/pau_compact.toml --release -j 8 --out build/compact/signoff/release
    make own-checks-faults handoff-faults
    make CONFIG=pau_compact handoff-faults

The first command built both configurations in turn, each from synthesis through the
floorplan, scan, placement, the clock trees, routing, the ECO round, the final views,
the GDS and its hand-off folder with the flow's default pinning (six threads on six
cores), and ran each one's whole sign-off and the project's own checks. It took 37
minutes. It ran without ``--record``, so the record check compared each configuration
with the rows of ``runs/signoff.csv``: pau's from the release 1.0 run r12, and the
compact derivative's from r14.

pau
---

The routed database has the hash ``b701286783b185f9``, that of r11 and r12, and every
figure of the sign-off's timing reports (each mode, corner, clock group and interface,
read by ``scripts/signoff_figures.py``) equals release 1.0's.

::

    PASS  lock         3 of 3 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS pau: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    figures: ... die_area_um2=40765 ... power_mw=92.212 ... setup_slack_ns=0.040046 hold_slack_ns=0.012264 ... frame_ms=1.9656

Every own check passed (scan shift through 8 chains, reset, clock insertion and skew at
SS and FF, utilization and SLVT share, window paths, hold ends).

pau_compact
-----------

The routed database has the hash ``48770cca74b14271``, that of r14, and every figure of
the sign-off's timing reports equals r14's.

::

    PASS  lock         3 of 3 items passed
    PASS  goals        2 of 2 items passed
    PASS  faults       3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS pau_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    figures: ... die_area_um2=31408 ... power_mw=92.112 ... setup_slack_ns=0.0558 hold_slack_ns=0.011165 ... frame_ms=1.9656

Every own check passed, with the figures of r14.

The release run read the same build and judged every check of the compact configuration
again with the release bars, in about 13 minutes::

    PASS  lock         3 of 3 items passed
    PASS  goals        2 of 2 items passed
    PASS  faults       3 of 3 items passed
    PASS  record       17 of 17 items passed
    SIGNOFF PASS pau_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Its report gives the verdict PASS with the release flag set and no check left out.
Nothing is on a pending list: the project has no ``signoff/pending`` and no
``tb/pending``.

The fault targets showed every own check and hand-off report failing on its known-bad
input in both configurations: 16 of 16.
