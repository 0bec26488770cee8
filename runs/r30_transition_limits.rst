r30: transition limits and the layouts closed to them
=====================================================

Release 1.3.1 set no transition limit, so every pin was held only to the Liberty's
320 ps and clock slew was reported, not judged (r26). The specification now derives a
limit of 80 ps for both clock networks and 160 ps for every other pin at SS (the
specification and plan, Clocks, Transition limits; the figures behind it are in the
Liberty transition tables document). The constraints set them in both modes
(``constraints/pau_transition.sdc``), the sign-off's modes read that file, and the own
clock check judges every clock network pin against the clock figure read from it.

This record covers the misses on the released databases, the repair that the routed
database's ECO stage now makes, and two attempts at it: the first failed sign-off on
``pau_compact``, the second is the layouts that release 1.4 (r31) rebuilds.

Misses on the released databases
--------------------------------

The transition misses report (``scripts/report_slew_classes.tcl``) on the release 1.3.1
databases with the flow's SS extraction, pins over their limit by class. Each class is
named by its cause: a clock port net (the chip's driver, modelled as a ``BUFx2`` with
10 fF, into a first buffer far from the pin), a clock tree pin, a data port net (a port
driver too small for the wire to its pin), a hold delay cell's output, a memory input
net, a net of 16 loads or more, and any other long net. Count, then the worst pin in ps:

====================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  =====
configuration         clock port  clock tree  data port   hold delay  memory in   fan-out     other       total
====================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  =====
``pau``               0           0           115 / 253   1 / 212     405 / 242   88 / 165    158 / 184   767
``pau_compact``       2 / 90.1    0           144 / 269   5 / 283     270 / 194   22 / 171    276 / 188   719
``pau_eco``           0           0           115 / 253   1 / 212     405 / 242   88 / 165    160 / 229   769
``pau_compact_eco``   2 / 90.1    0           144 / 269   5 / 283     270 / 194   22 / 171    277 / 188   720
``pau_fast``          2 / 92.5    0           138 / 267   60 / 291    190 / 204   191 / 188   434 / 200   1015
====================  ==========  ==========  ==========  ==========  ==========  ==========  ==========  =====

No clock tree pin missed; two clock port nets did (the port and the first buffer's
input are both counted). The sign-off's electrical check on the release ``pau`` with
the limits (``--only electrical``, its own extraction) found 542 pins over at SS, 57 at
TT and 14 at FF, the worst ``dec_tdata[36]`` at 257.4 ps, and none on the clock limit:
its ``clk_core`` port net read 79.8 ps. On the same database and parasitics the judged
own clock check read the same 79.8 ps and passed.

The data port nets are the decimated and record outputs: their drivers are the
synthesized output inverters, kept as port buffers under ``dont_touch`` since the tree
step, and placed beside their registers up to 57 um from the pin, so an ``INVx1``
drives the whole wire. The hold delay cells are chains that the hold repair put on long
nets, and on ``pau_fast`` also the ``HB4xp67`` delay cells in front of the ``ref_tdata``
loads (223.6 ps in r21). The memory inputs are the write data of the reference ring's
banks.

The judged clock check on known-bad inputs
------------------------------------------

``make check-clock-slew-fault`` cuts the core tree's leaf buffer with the most loads
(``clkbuf_leaf_83_clk_core``, a ``BUFx12f`` with 51 loads on ``pau``) to a ``BUFx2`` on
the database as read, and the check must fail on the tree's slew: on the release ``pau``
with the sign-off's SS parasitics it read 175.9 ps at 52 pins and failed. Its port net
branch failed on the release 1.3.1 ``pau_compact`` database (hash 48770cca74b14271, the
flow's SS extraction): 90.1 ps at ``clkbuf_0_clk_core/A`` and 90.0 ps at the port,
against 80 ps. That database is not part of the build, so only the first input stands
among the own checks' faults.

The repair
----------

The routed database's ECO stage (``flow/eco.tcl``) reads the limits and, before its
repair rounds:

* A clock port net over the limit gets its first buffer at the pin. Where that buffer
  drives one load (``pau_fast``'s ``clkdelay_core3640``, a ``BUFx4`` 28 um from the pin)
  it moves to the row at the pin. Where it drives the trunk's fan-out (``pau_compact``'s
  ``clkbuf_0_clk_core``, a ``BUFx24`` with six loads 14 um from the pin) it keeps its
  place, since from the pin its trunk read 85.6 ps at the far loads in a trial; a port
  buffer, the ``BUFx4`` of least input load, goes to the pin in front of it instead.
  ``pau`` and ``pau_eco`` (79.9 ps in the flow's extraction) and every ``clk_ctrl`` port
  net were under the limit and were not changed.
* In each round, the port drivers of output nets over the data limit less the margin are
  freed from ``dont_touch`` for the design repair alone, which sizes them up or buffers
  the wire to the pin, and every cell at a port is held again after it; the stage fails
  if a port then meets anything but a buffer or inverter.
* The design repair runs with a slew margin, and a pin over the data limit less that
  margin counts as a miss, so that the next round, from a new extraction, repairs what
  the last one's routes left. Up to three rounds run.

The reset ECO (``eco/eco.tcl``) reads the limits too and repairs its reset nets to 30%
under them from placement estimates, since their routes come out longer.

Attempt 1: a margin of 10%
--------------------------

On the release routes (commit 25eeada, whole ``make`` from the routed stage, six
threads), every layout ended with no pin over the limit in the flow's extraction after
one or two rounds. ``make signoff-one`` then gave **SIGNOFF PASS** on ``pau``,
``pau_eco`` and ``pau_fast``, and **SIGNOFF FAIL** on ``pau_compact``: the electrical
check found two pins over at SS, ``load_slew9170/A`` at 162.6 ps and the ``rebuffer2449``
output that drives it. That net is 42 um from an ``HB1xp67`` to a ``BUFx5``; the flow's
extraction gives it 6.18 fF of wire and 127.7 ps, the sign-off's 8.13 fF and 163.2 ps.
Over every net of that layout above 2 fF, the sign-off's total capacitance was 0.92 of
the flow's at the median, 0.98 at the 90th percentile and 1.07 at the 99th, and 1.32 on
this net, the largest. ``pau_compact_eco`` was not signed off in this attempt.

Attempt 2: a margin of 25%
--------------------------

A target of 120 ps covers the largest spread seen (1.32 times 120 is 158.4 ps). Commit
03c7e3f; the same whole ``make`` from the routed stage. Repairs per round, from the stage
logs (resized cells, buffers inserted by the design repair, hold buffers):

===================  ===========================  =========================  ==============
configuration        round 1                      round 2                    round 3
===================  ===========================  =========================  ==============
``pau``              789 / 1,282 / 309            13 / 4 / 26                not needed
``pau_compact``      870 / 1,497 / 1,253          17 / 4 / 68                2 / 0 / 21
``pau_fast``         855 / 1,192 / 914            14 / 8 / 77                2 / 0 / 21
===================  ===========================  =========================  ==============

Round 1 freed 213, 184 and 220 output port drivers. ``pau_compact``'s hold buffers come
from its clock change: the port buffer makes its core tree later, and 562 ends were
within the hold margin before round 1. ``pau_compact`` and ``pau_fast`` end with two and
five pins between 120 and 160 ps in the flow's extraction, none over 160. The reset ECO
added 17 cells on ``pau_eco`` and 16 on ``pau_compact_eco`` (0 moved, removed or
resized), with no slew or capacitance miss after.

The transition misses report on every layout of attempt 2 (the flow's SS extraction)
finds no pin over its limit in any class.

Where the tables of this record and the release notes give sign-off figures for these
layouts, they come from the release run r31, which rebuilt them from a clean checkout.
