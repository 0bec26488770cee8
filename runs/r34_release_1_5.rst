r34: stream positions mended, release 1.5
=========================================

Three faults of the stream positions of run r32 showed after the first release run
(r33), each in both RTL configurations:

* Hang: the ring copied the first frame's tag and first-word signature after a core
  reset when the frame was counted, about five cycles after its last beat left
  ``dec_``. When the memory agent held ``dec_tready`` low with one or two of that
  frame's beats owed, the next frame's first word entered the port register right
  behind the last beat and replaced them, so the ring dropped the first frame as stale
  and the search of the next one never started.
* Both resets: the control reset restarted the tag counter, so after both resets the
  first frame took tag 0 again. A kept frame of tag 0 with the same first word (a flat
  top left corner, as under a letterbox) was taken as the first frame.
* Many frames: places counted modulo 1024 and read a place as at or after another when
  less than 512 ahead. After 513 frames that nothing asked for and a control reset,
  frame 0 read as 510 places ahead of frame 514, with its tag, and was searched.

Mend
----

* The decimator keeps the first frame's tag and signature from the edge at which its
  last word enters the port register, from that frame's own first word.
* The tag counter has no reset. Tags never restart, the first after power-up is
  arbitrary, and the third reset synchronizer, which served the counter alone, is gone.
  The locked bench's ``+tag_kept`` makes its mirror follow such a counter, and every
  run takes it.
* Places are 16 bits and a request's frame is the start with its place and tag. The
  ring counts a start in its first cycle in its input register, not on the ``ref_``
  handshake: with the count on the handshake the speed grade read -6.7 ps on the
  ``ref_`` inputs to the ring (35 ends failing in the flow's extraction).

Tests: stale_held, stale_corner and stale_many in the tests patch, with their cases. On
the RTL of run r33, run without ``+tag_kept`` (that RTL restarts the tag at a control
reset), each fails in the release and ECO benches:

================  =====================================================================
test              first failing line on the RTL of run r33
================  =====================================================================
``stale_held``    ``watchdog: no transfer on any port for 60000 cycles (pixel beat 3171
                  of 4608, dec_ beat 96 of 144, record 13 of 39 ...)``
``stale_corner``  ``record 18 of case stale_corner: got 00000661234083a11, expected
                  000006d02b7883a11``
``stale_many``    ``record 75 of case stale_many: got 00000703337088901, expected
                  0000000e214888970``
================  =====================================================================

The "got" records are what the model gives for the search against the stale frame. On
the mended RTL the release, ECO and speed-grade benches pass 16 of 16 with the lock
passing, and each new test passes alone from a random start (one seed). The sign-off's
fault lists gain two copies of the RTL (the first frame's words taken one cycle before
its count, and the tag cleared by the control reset), and two were rewritten for the
new RTL (the place check removed, the tag counted at the ``pix_`` handshake): the
release bench fails on all six of its faults and the ECO bench on all eight.

The bench's runs now take about 42 s together instead of 12: stale_many alone is 2.9
million cycles (24 s). A gate-level run of it in the sign-off takes about 330 s on the
synthesized netlist.

Two cases remain in which a stale frame is taken, both with a great many frames that no
frame asked for (the specification, Stream positions): a frame kept through a core reset
with the same tag, 256 or more tags back, and the same first word; and a frame 65,536
places back with the requested tag. No test covers them.

Layout
------

Two development layouts on the mended netlist showed two flow weaknesses before the
release run:

* With the ring's count on the ``ref_`` handshake, ``pau_fast`` read -6.7 ps in the
  flow's extraction (35 ends on the ``ref_`` inputs to the ring); the count moved into
  the input register's first cycle gave +24.2 ps.
* The speed grade's tree step stopped: one ``BUFx4`` delay buffer at the core root put
  the port registers' mean estimate at 244.6 ps against 234.1, outside its 10 ps
  window. The step now sizes that buffer from the routed trim's list when one buffer
  overshoots (a ``BUFx6f`` gave 234.5 ps).

The first release run (three clones of commit e998031) failed on two more: the run
asked for ``--release`` and ``--record`` together, which the sign-off refuses ("CI and
releases compare figures with the record; write it in a run of your own"), and the own
clock check failed ``pau``, whose port registers came out 13.4 ps (core) and 17.3 ps
(control) before release 1.0's at SS without the speed grade's balance, and
``pau_fast``, 12.2 ps after with the fastest LVT root size:

==========================  ===============  ===============  ===============
port registers' mean, SS    release 1.0      e998031          f6e66bd
==========================  ===============  ===============  ===============
``pau`` core / control      281.5 / 284.1    268.1 / 266.8    281.7 / 285.5
``pau_fast`` core           281.5            293.7            288.4
==========================  ===============  ===============  ===============

Commit 739e444 gives ``pau`` the grade's balance settings (``flow/outline_release.tcl``)
and adds the SLVT sizes to the root trims; commit f6e66bd also gives the timed
simulations a 30-minute time-out. The release run cloned f6e66bd.

Release run
-----------

Three clean clones of commit f6e66bd ran side by side: ``pau`` then ``pau_eco`` on cores
0 to 4, ``pau_compact`` then ``pau_compact_eco`` on 5 to 9, and ``pau_fast`` on 10 to
14, each with ``make CONFIG=NAME gds views-one bench-src``, ``make CONFIG=NAME
signoff-one SIGNOFF_ARGS=--record`` and ``make -k CONFIG=NAME own-checks-faults-one
handoff-faults``, then ``signoff run signoff/NAME.toml --release``.

============================  =========  ===============  ===============  ===============  =========
check                         pau        pau_compact      pau_eco          pau_compact_eco  pau_fast
============================  =========  ===============  ===============  ===============  =========
sign-off                      PASS (29)  PASS (29)        FAIL (29 of 30)  PASS (30)        PASS (30)
own checks                    passed     passed           passed (1)       passed           passed (2)
known-bad inputs caught       11         10               not run          18               19
release bars                  PASS (30)  PASS (30)        not run          PASS (31)        PASS (31)
============================  =========  ===============  ===============  ===============  =========

(1) The timed reset simulations were stopped with the run when ``pau_eco`` had failed
the sign-off and ran again alone at a15d4a2 (304 ps at SS and 181 ps at FF,
``dec_tvalid``, no timing check fired); its other own checks passed in the run. (2) At
a15d4a2, after the first run's timed simulations failed (below).

The verdict lines of ``make signoff-one``, and of ``--release`` on ``pau_fast``::

    SIGNOFF PASS pau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS pau_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF FAIL pau_eco (not signed off): 29 passed; failed: electrical; not applicable:
    antenna, rebuilt, levels, record
    SIGNOFF PASS pau_compact_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS pau_fast: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS pau_fast: 31 passed; not applicable: antenna, rebuilt, levels

``pau_eco`` failed the electrical check::

    fail slew/func/SS: 3 pins over; worst eco_gate_rec_tvalid/B 0.177 ns (at most 0.16),
    eco_gate_ref_tready/B 0.1765 ns (at most 0.16)

The reset ECO repairs its new reset nets from placement estimates 30% under the limit.
On the new ``pau`` the core reset net leaves its inverter at the south edge, and the
repair put one ``BUFx12f`` at the west edge (30.3, 41.9 um) that drives the gates of
``ref_tready`` and ``rec_tvalid`` (the latter at the east edge, 244.4 um across) and a
``BUFx2`` for the north gate. After routing three pins read over 160 ps; the ECO's own
extraction also counted 3 misses, which it printed and did not stop on. A
repair 50% under (5 buffers instead of 2) and one with a 60 um wire bound left the same
three misses, so neither was kept, and ``pau_eco`` stays open.

The own checks' timed simulations failed on their first run on ``pau_fast``: from
unknown flops the frame tag counter, which has no reset, kept every tag unknown. Drawing
every flop at random instead fired 26 setup and hold checks in the netlist's first
settling, before any clock edge at the ports, and their unknowns reached the counter.
Commit 96db4f0 starts the flops unknown again and loads 0 into the counter's eight flops
during the power-up reset (the timed bench patch), and the reset run takes
``+tag_kept``. The ECO clones checked it out before their own checks, and ``pau_fast``'s
own checks ran again at a15d4a2, which also moves the clock balance check's known-bad
reference to 25 ps after release 1.0's means: with 15 ps, ``pau_fast``'s 288.4 ps read
within the tolerance of the known-bad 296.5 ps and the fault was not caught. Neither
commit changes a stage of the layout; the clones' stages read "inputs unchanged".

Database hashes (first 16 hex digits of each ``10_eco.odb``): ``pau``
5e06cf1cabd6ef1f, ``pau_compact`` ba505b47f0da4509, ``pau_eco`` b360245146db8fa3,
``pau_compact_eco`` 173eacadd9ff966d, ``pau_fast`` 27e593fe6e4bb4cd. ``pau``'s equals that
of a development build of the same commit's sources.

Figures
-------

Setup at SS with 5% OCV: +36.6 ps (``pau``), +43.8 ps (``pau_compact``), +36.5 ps
(``pau_eco``), +43.5 ps (``pau_compact_eco``) and +12.6 ps (``pau_fast``, 909 ps). Hold
at FF: +12.3, +12.7, +12.3, +12.7 and +12.8 ps. Placed cells: 42,423, 43,977, 42,439,
43,994 and 43,567. The mutant check caught 27 of 30 in the 'all' draw and 18 of 20 in the
control draw on each, the five survivors of run r07. The full-frame RTL bench gave
2.04 ms at 2560x1440 (2,036,879 cycles), and the search unit bench 9 cycles for the
10-cycle bound. The README and the release notes give the targets table.

Not checked
-----------

* ``pau_eco``'s known-bad inputs and release bars.
* The two remaining stale-frame cases of the specification have no test.
