r31: release 1.4
================

The release run of release 1.4 (transition limits, r30). It cloned commit 03c7e3f into
an empty folder, linked ``build/`` to an empty cache folder and ran::

    make signoff SIGNOFF_ARGS=--record

which rebuilt all five configurations from the sources, ran the whole sign-off and the
project's own checks on each and recorded ``runs/signoff.csv`` from them (the file that
this record's commit carries). As each configuration was signed off, ``signoff run
signoff/NAME.toml --release`` ran on the same build, two sign-offs at a time, and once
``make`` had moved to the next configuration, ``make -k CONFIG=NAME
own-checks-faults-one handoff-faults`` ran every known-bad input of the own checks and
hand-off reports.

Results
-------

``make signoff`` rebuilt all five configurations in 122 minutes (the release bars of
the configurations already signed off and their known-bad inputs ran beside it, so up
to three sign-offs shared the machine) and gave **SIGNOFF PASS** on each: 29 checks
passed on ``pau`` and ``pau_compact``, 30 on ``pau_eco``, ``pau_compact_eco`` and
``pau_fast``, with ``record`` not applicable while it records. Every own check passed,
the judged clock slew at SS and FF in both modes among them, and no make target failed.

``signoff run signoff/NAME.toml --release`` passed on all five: frozen 5 of 5 on the ECO layouts and 3 of 3 on ``pau_fast`` (not applicable on
``pau`` and ``pau_compact``, which freeze nothing), faults 3 of 3 on the release
layouts and 5 of 5 on the others, record 17 of 17 on each. All
76 known-bad inputs of the own checks and hand-off reports failed them as they must (11
on ``pau``, 10 on ``pau_compact``, 18 on each ECO layout, 19 on ``pau_fast``), the new
downsized leaf buffer among them on every configuration.

Database hashes (first 16 hex digits of each ``10_eco.odb``), all new:

===================  ================  ==========================================
configuration        hash              why it changed
===================  ================  ==========================================
``pau``              b4be7ac15073bc1f  data nets repaired to the limits
``pau_compact``      d559d1deb6fd831b  data nets repaired, port buffer at clk_core
``pau_eco``          3f0667dca89d6af0  reset ECO on the changed ``pau``
``pau_compact_eco``  a5568397137bf065  reset ECO on the changed ``pau_compact``
``pau_fast``         b4ec62f21b0dec29  data nets repaired, delay buffer at the pin
===================  ================  ==========================================

Every hash equals that of r30's second attempt, built in the working folder with the same thread count, so the
figures of r30 and of the integration notes taken from that build are those of this
run.

Transition limits
-----------------

The sign-off's electrical check found no pin over a limit in any configuration, mode or
corner. Its worst data pin at SS and the own clock check's worst pins, in ps (tree and
port nets on the flow's extraction, SS / FF):

===================  ==============  ===========  ===========  ==================
configuration        data pin, SS    tree SS      tree FF      port nets SS
                     (sign-off)                                (core / control)
===================  ==============  ===========  ===========  ==================
``pau``              130.1           70.2         64.9         79.9 / 73.4
``pau_compact``      131.1           71.8         60.7         68.2 / 68.2
``pau_eco``          132.4           70.2         64.9         79.9 / 73.4
``pau_compact_eco``  131.1           71.8         60.7         68.2 / 68.2
``pau_fast``         122.2           79.2         71.3         79.2 / 78.3
===================  ==============  ===========  ===========  ==================

The data pins read at most 132.4 ps against 160 ps. The closest to a limit are the
``clk_core`` port nets of ``pau`` and ``pau_eco`` (79.9 ps, 79.8 ps in the sign-off's
extraction), and ``pau_fast``'s worst tree pin and core port net (79.2 ps).

At TT the sign-off's clocks check reads the register clock pins at 24.5 ps at worst
(``pau_fast``) and 29.3 ps on ``pau_compact``, against its 60 ps.

Clocks after the change
-----------------------

The trees of ``pau`` and ``pau_eco`` are the released ones (insertion 245.9 to 310.1 ps
at SS, skew 64.1 ps, port registers' means 281.5 and 284.1 ps at SS, 166.3 and 163.9 ps
at FF, equal to release 1.0's). ``pau_compact``'s port buffer makes its core tree about
20 ps later (238.4 to 302.0 ps at SS, 143.9 to 182.5 ps at FF), with 66.1 ps between the
two clocks at SS against 80 ps. ``pau_fast``'s moved delay buffer was sized again by the
balance step to a ``BUFx12f`` (the flow's routed mean 227.6 ps against its target of
228.4 ps); the own check reads the core port registers' mean at 278.8 ps at SS and
167.9 ps at FF, 2.7 and 1.6 ps from release 1.0's, and the control mean at 291.9 and
164.7 ps, 7.8 and 0.8 ps from it, within the 10 ps of the frozen balance. Hold at FF is
+12.4 ps on ``pau`` and ``pau_eco``, +13.1 ps on ``pau_compact``, +13.1 ps on
``pau_compact_eco`` and +13.2 ps on ``pau_fast``. Every target of the README's table
holds.

Continuous integration
----------------------

``.ci/run`` on a clean clone of commit 81f2fa5 (this record's first commit), with an
empty HOME and a bare PATH, passed in 11 minutes 35 seconds, the Liberty transition
tables comparison and its known-bad input included.
