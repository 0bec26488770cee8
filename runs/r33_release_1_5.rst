r33: release 1.5, first release run
===================================

The first release run of release 1.5 (stream positions, r32). Its RTL was changed again
before the release landed: three faults of the stream positions were found after it
(a hang when ``dec_`` is held at the end of the first frame after a reset, a kept frame
of the same tag and first word after both resets, and more than 511 kept frames), and
run r34 lays out and signs off the mended RTL. The figures below are those of commit
79fbbad and are not the release's. The run ran in three clean clones
of commit 79fbbad, each in an empty folder with ``build/`` linked to an empty cache
folder, one chain of configurations a clone, so that the three ran side by side:

==========  ====================================  ==========
clone       configurations, in order              cores
==========  ====================================  ==========
a           ``pau``, then ``pau_eco``             0 to 4
b           ``pau_compact``, then its ECO         5 to 9
c           ``pau_fast``                          10 to 14
==========  ====================================  ==========

Each clone ran, for each of its configurations, ``make CONFIG=NAME gds views-one
bench-src``, then ``make CONFIG=NAME signoff-one SIGNOFF_ARGS=--record`` (the whole
sign-off and every own check, recording its rows of ``runs/signoff.csv``, which this
record's commit carries from the three clones), then ``signoff run
signoff/NAME.toml --release`` on the same build and ``make -k CONFIG=NAME
own-checks-faults-one handoff-faults``, every known-bad input of the own checks and
hand-off reports. Thread counts are the committed ones; the core sets only pin them.

Results
-------

Builds took 4.4 to 9.0 minutes a configuration. The sign-off gave **SIGNOFF PASS** on
all five: 29 checks passed on ``pau`` and ``pau_compact``, 30 on ``pau_eco``,
``pau_compact_eco`` and ``pau_fast``, with ``record`` not applicable while it records.

Four first attempts failed and were run again, each for a cause outside the design:

* ``pau_fast``'s first sign-off failed its frozen check: clone c had built only the
  release's placement, which gives the grade its pins, and not the release's final
  layout, which the frozen check reads as its start (``build/final/pau.def``). Commit
  ae2672b makes ``make CONFIG=pau_fast signoff-one`` build that layout first; clone c
  checked it out and signed ``pau_fast`` off again, with every own check passing. The
  commit changes no stage's inputs, and the release's final layout it built has the
  hash of clone a's.
* ``pau_eco``'s own timed scan simulations found no chain lengths: a ``make
  CONFIG=pau picture-final`` in clone a, with the default core set, while the own checks
  ran, made every stage of ``pau`` run again (a stage's identity includes its command,
  and with it the core set) and rewrote the placement log that the chain lengths are
  read from. The stages came out with the same hashes. A second run of the own checks
  passed all but the timed reset simulations, which reached the checks' 15-minute
  time-out while three release runs shared the machine. A third run of the timed
  simulations alone hit the same time-out, and a fourth run of every own check, with
  one release run beside it, passed.
* The same picture in clone b made ``pau_compact``'s stages run again from 08:36 to
  08:40, while its release bars were being judged (from 08:31 to 09:17). The files came
  out with the same hashes, and the release bars passed; they were not judged again.
* ``pau_fast``'s known-bad inputs stopped at the timed simulation's first one, which
  writes an SDF of the release's database with the release's sign-off parasitics
  (``build/signoff/full/parasitics``); clone c had not signed ``pau`` off. ``signoff run
  signoff/pau.toml --only parasitics`` wrote them there, and the known-bad inputs ran
  again and were all caught.

Every other own check passed on the first run: scan shift through every chain, the
four-state reset check, the judged clock check at SS and FF in both modes, area and
SLVT share, the window and hold reports, and on the three layouts with the ECO's RTL
the netlist reset check, the reset fan-out check, the reset falls report and the timed
simulations of the reset falls and of the scan shift.

``signoff run --release`` passed on all five configurations: 30 checks on ``pau``
and ``pau_compact``, and 31 on the others, the frozen check included. The known-bad
inputs of the own checks and hand-off reports were all caught on ``pau`` (11),
``pau_compact`` (10), ``pau_compact_eco`` (18) and ``pau_fast`` (19). On ``pau_eco``
14 were caught, and the last ones (the timed simulation with the swapped reset gate
and the hand-off reports' inputs) had not finished when the session ended. They were
not run again, since the RTL changed.

Database hashes (first 16 hex digits of each ``10_eco.odb``), all new, since the RTL
changed:

===================  ================
configuration        hash
===================  ================
``pau``              b8fb04e81732dc72
``pau_compact``      8527ba8689e272b6
``pau_eco``          3918baa452237d96
``pau_compact_eco``  c529d81ba1f5189f
``pau_fast``         49a8aac76e40ca6f
===================  ================

The same five hashes came out of an earlier, interrupted release attempt in other
clean clones (commit e09c0a1 for four configurations, 760d092 for ``pau_fast``).

Stream positions
----------------

The four stale-frame tests ran in the bench of every configuration (inside the
commit_sof, geometry, rec_stall and static runs) and passed, on the RTL and in the
gate-level runs of the sign-off. The mutant check caught 27 of 30 in the 'all' draw and
18 of 20 in the control draw on every configuration, the survivors of release 1.4.

Timing, clocks and ports
------------------------

Setup at SS with 5% OCV: +47.5 ps (``pau``), +37.0 ps (``pau_compact``), +46.5 ps
(``pau_eco``), +37.7 ps (``pau_compact_eco``) and +8.7 ps (``pau_fast``, 909 ps).
Hold at FF: +11.3, +13.3, +11.2, +13.1 and +12.6 ps. The worst data pin at SS reads
125.3 to 129.1 ps against 160 ps, the worst clock tree pin 63.5 to 73.0 ps and the
clock port nets 68.2 to 77.8 ps (``pau_fast``'s ``clk_ctrl``) against 80 ps, on the
flow's extraction.

On ``pau`` and ``pau_compact`` and their ECO layouts the routed repair put a ``BUFx4``
at each clock pin in front of the tree's first buffer (``clk_core``'s port net read
84.2 ps on ``pau`` and 80.4 ps on ``pau_compact`` before it). The port registers' means
of ``pau`` are 280.5 and 290.2 ps at SS and 168.6 and 166.0 ps at FF (core, control),
within 10 ps of release 1.0's 281.5, 284.1, 166.3 and 163.9 ps; those of ``pau_fast``
are 283.1, 280.4, 166.3 and 162.3 ps. The sign-off's clocks check finds every core port
register of ``pau_fast`` within 40.0 ps of the mean at SS against 45.5 ps.

The ports' worst slack against their budgets at SS (``make report-port-paths``, the
flow's extraction) is at least +43.8 ps (``ref_`` input on ``pau_fast``) and, on the
1.0 GHz layouts, +55.1 ps (``ref_`` input on the compact outline). The integration
notes and the README give every figure.

Continuous integration
----------------------

CI passed on commit ae2672b, the last commit of the run, on a clean clone of main.
