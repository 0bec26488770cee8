Release notes
=============

Rigging-PAU is released as the routed databases of one design, a configuration for each
layout. A release run clones the release commit into an empty folder and runs
``make signoff``, which rebuilds every configuration from the sources, runs the whole
sign-off and the project's own checks on each, and holds each to its rows of
``runs/signoff.csv``. The release bars are then judged with ``signoff run --release`` on
the same build.

=======  ================================  ===========  =======  ======================  =========================
release  adds                              release run  commit   sign-off                release bars
=======  ================================  ===========  =======  ======================  =========================
1.0      ``pau``                           r12          f45ac79  PASS                    passed on ``pau``
1.1      ``pau_compact``                   r15          db11836  PASS on both            passed on ``pau_compact``
1.2      ``pau_eco``, ``pau_compact_eco``  r18          2625c53  PASS, ECO layouts OPEN  failed on the ECO layouts
1.2.1    no layout                         r19          eda9544  PASS on all four        passed on the ECO layouts
1.3      ``pau_fast``                      r25          90d9267  PASS on all five        passed on ``pau_fast``
1.3.1    no layout                         r29          24fe87e  PASS on all five        passed on ``pau_fast``
1.4      transition limits, all rebuilt    r31          03c7e3f  PASS on all five        passed on all five
1.5      stream positions, all rebuilt     r34          f6e66bd  PASS on four, FAIL on   passed on 4 of five
                                                                 ``pau_eco``
1.5.1    ECO layouts rebuilt               r35          b05cdcf  PASS on both ECO        passed on both ECO
                                                                 layouts                 layouts
1.6      frame numbers, all rebuilt        r36          4515f40  PASS on all five        passed on all five
=======  ================================  ===========  =======  ======================  =========================

Each routed database is named by the first 16 hex digits of its hash, as the run records
give them. A release that kept a configuration rebuilt it to the same hash; releases 1.4
and 1.5 changed every layout, and their entries say why. Release 1.5.1 rebuilt only the
two ECO layouts, on the release databases of release 1.5, and kept the other three.
Release 1.6 changed the RTL and rebuilt all five.

===================  ================  ================  ================  ================  ================  ================  ================  ================  ================  ================
configuration        1.0 (r12)         1.1 (r15)         1.2 (r18)         1.2.1 (r19)       1.3 (r25)         1.3.1 (r29)       1.4 (r31)         1.5 (r34)         1.5.1 (r35)       1.6 (r36)
===================  ================  ================  ================  ================  ================  ================  ================  ================  ================  ================
``pau``              b701286783b185f9  b701286783b185f9  b701286783b185f9  b701286783b185f9  b701286783b185f9  b701286783b185f9  b4be7ac15073bc1f  5e06cf1cabd6ef1f  5e06cf1cabd6ef1f  edb3b94459876374
``pau_compact``                        48770cca74b14271  48770cca74b14271  48770cca74b14271  48770cca74b14271  48770cca74b14271  d559d1deb6fd831b  ba505b47f0da4509  ba505b47f0da4509  629a238fc35624ca
``pau_eco``                                              0780c77c3b788644  0780c77c3b788644  0780c77c3b788644  0780c77c3b788644  3f0667dca89d6af0  b360245146db8fa3  d6854a13f1692fe9  1ec099e83224139d
``pau_compact_eco``                                      6885d5933ab89e3d  6885d5933ab89e3d  6885d5933ab89e3d  6885d5933ab89e3d  a5568397137bf065  173eacadd9ff966d  f7b90c0ccbf61baa  affa08214515a65a
``pau_fast``                                                                                 f2181521518d2d7d  f2181521518d2d7d  b4ec62f21b0dec29  27e593fe6e4bb4cd  27e593fe6e4bb4cd  c41ddf3e75e72076
===================  ================  ================  ================  ================  ================  ================  ================  ================  ================  ================

Every figure below names the run that measured it.

Release 1.0
-----------

Release 1.0 is the first layout, configuration ``pau``. The RTL is frozen at commit
800a719 and the outline with it. The die is 247.104 x 164.97 um (40,764.7 um2) and the
core 242.784 x 160.65 um, 3:2, at 45.9% starting utilization.

The release run r12 cloned commit f45ac79 and rebuilt the layout of run r11 with
``make signoff``. It gave **SIGNOFF PASS** with every own check passing, and
``signoff run signoff/pau.toml --release`` passed on the same build. The routed database has the hash
``b701286783b185f9``, that of r11. A first attempt on commit 9fbfd2e failed the
gate-level check, because the bench took a record put out during reset as the start of
its rate count. Commit f45ac79 fixed the bench (r12).

.. image:: ../runs/pau_layout.png
   :width: 480

.. image:: ../runs/pau_units.png
   :width: 480

The first picture is the layout of r11. The second colours its units (r10): window
network, lanes, compare tree, decimator, ring and current buffer, decision and record
output, and configuration.

Targets of release 1.0
~~~~~~~~~~~~~~~~~~~~~~

The figures come from the layout built at commit f45ac79 (runs r11 and r12, which are
the same layout) and from the runs named in the table. Timing is the sign-off's, on its
own extraction, with the functional constraints unless a row says otherwise.

=========================================  ===============  ==============================  ======
target                                     limit            measured                        run
=========================================  ===============  ==============================  ======
core clock, setup at SS with 5% OCV        1.0 GHz, 0 ps    +40.0 ps                        r12
control clock, setup at SS                 500 MHz, 0 ps    +618.4 ps                       r12
hold at FF, func / shift                   0 ps (10 ps)     +12.3 / +12.3 ps                r12
hold at TT, func / shift                   0 ps             +20.1 / +20.1 ps                r12
hold at SS, func / shift                   0 ps             +30.6 / +30.6 ps                r12
scan shift setup at SS, core / control     100 MHz, 0 ps    +9,040.0 / +8,697.0 ps          r12
``pix_`` ports, setup SS / hold FF         450 ps budget    +129.2 / +13.3 ps               r12
``ref_`` ports, setup SS / hold FF         550 ps budget    +40.0 / +13.6 ps                r12
``dec_`` ports, setup SS / hold FF         550 ps budget    +82.4 / +37.7 ps                r12
``rec_`` ports, setup SS / hold FF         400 ps budget    +128.8 / +23.7 ps               r12
``cfg_`` ports, setup SS / hold FF         900 ps budget    +697.0 / +14.9 ps               r12
scan ports, setup SS / hold FF             500 ps budget    +257.7 / +14.2 ps               r12
insertion delay, core (SS / FF)            350 ps           310.1 / 187.8 ps                r12
insertion delay, control (SS / FF)         420 ps           295.2 / 167.9 ps                r12
skew per domain and between (SS / FF)      80 ps            64.1 / 43.5 ps                  r12
static IR drop per rail                    3%               2.28% VDD, 1.79% VSS            r12
power on the workload at SS                none             92.2 mW (146 mA)                r12
SLVT share of cells                        28%              1.40%                           r12
die area, frozen outline goal              40,760-40,770    40,764.7 um2                    r12
outline, width to height                   3:2              1.498                           r12
starting utilization                       46%              45.9%                           r12
nets above M7 / above M9                   0 / 0            0 / 0                           r12
DRC and LVS                                clean            0 markers, LVS clean            r12
frame time at 2560x1440                    4.166 ms         2.037 ms (544 cycles a block)   r09
frame time from the workload's blocks      4.166 ms         1.97 ms (546 cycles)            r12
pass address to best register              10 cycles        9 cycles                        CI
the 10-cycle bound at the top level        fault caught     assertion fires, bench fails    r08
scan                                       8 chains         8 chains, 8,955 flops           r12
lines / branches covered                   90% / 90%        99.4% / 98.3%                   r12
mutants caught, all / control              85% / 70%        27 of 30 / 18 of 20             r12
placed cells                               about 50,000     39,503                          r12
=========================================  ===============  ==============================  ======

The hold limit is 0 ps. The block keeps 10 ps at FF for the chip, where hold inside a
block reads 4 to 6 ps worse than in the block alone (r11). Clock insertion and skew are
the project's own check on the routed database, without derates. The workload's figure of
546 cycles a block includes one frame boundary over 32 blocks; r09 measures 544 on a full
frame. "CI" is the search unit bench of ``make ci``.

Release 1.1
-----------

Release 1.1 adds the compact derivative, configuration ``pau_compact``
(``signoff/pau_compact.toml``), and keeps release 1.0 as released. The derivative is the
same design, RTL (frozen at 800a719), bench and constraints in a smaller die, built from
the same flow scripts with the settings of its outline (``flow/outline_compact.tcl``)
into ``build/compact``. The die is 217.026 x 144.72 um (31,408 um2), 3:2, at 60%
starting utilization. The nine memories keep one row along the north edge with 10.8 um
pin channels, the partial-sum memory stands in the south-west corner, and every bus
stands in bit order on its edge with its handshake signals beside it. Run r13 records
the floorplan attempts, and run r14 the whole sign-off of the compact layout built at
commit 225ce31, which gave **SIGNOFF PASS** with every own check passing.

The release run r15 cloned commit db11836 and ran ``make signoff``, which rebuilt both
layouts from the sources and gave **SIGNOFF PASS** for each, with every own check passing
and the record check holding both to their recorded figures. ``pau``'s routed database
kept the hash of release 1.0 (``b701286783b185f9``) and every one of its figures, and
``pau_compact``'s has that of r14 (``48770cca74b14271``).
``signoff run signoff/pau_compact.toml --release`` then passed on the same build, with
nothing pending.

The compact outline changed these things against the release outline (r13, r14):

* With the release outline's 16 um channels the row of nine memories needs 218.9 um of
  the 212.7 um core, so the channels are 10.8 um. They route with no overflow.
* The ECO round keeps 13 ps of hold margin instead of 12, because sign-off read a memory
  pin 2.3 ps below the flow's own extraction on the first compact layout.
* Ordered pins cost 1.3% of routed wire length against the pin placer's order on the
  same floorplan.
* The compact layout has 826 more standard cells than the release layout, most of them
  hold delay cells.

.. image:: ../runs/pau_compact_layout.png
   :width: 420

.. image:: ../runs/pau_compact_units.png
   :width: 420

Targets of the compact derivative
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures come from the layout built at commit 225ce31 (run r14, rebuilt unchanged from
db11836 in r15) and from the runs named in the table. Rows that the derivative shares
with release 1.0 because they do not depend on the layout (bench, coverage, frame time)
were measured again in r14.

=========================================  ===============  ==============================  ======
target                                     limit            measured                        run
=========================================  ===============  ==============================  ======
core clock, setup at SS with 5% OCV        1.0 GHz, 0 ps    +55.8 ps                        r14
control clock, setup at SS                 500 MHz, 0 ps    +618.4 ps                       r14
hold at FF, func / shift                   0 ps (10 ps)     +11.2 / +11.2 ps                r14
hold at TT, func / shift                   0 ps             +20.0 / +20.0 ps                r14
hold at SS, func / shift                   0 ps             +30.6 / +30.6 ps                r14
scan shift setup at SS, core / control     100 MHz, 0 ps    +9,055.8 / +8,638.5 ps          r14
``pix_`` ports, setup SS / hold FF         450 ps budget    +120.6 / +14.8 ps               r14
``ref_`` ports, setup SS / hold FF         550 ps budget    +55.8 / +11.6 ps                r14
``dec_`` ports, setup SS / hold FF         550 ps budget    +105.3 / +29.9 ps               r14
``rec_`` ports, setup SS / hold FF         400 ps budget    +143.8 / +16.2 ps               r14
``cfg_`` ports, setup SS / hold FF         900 ps budget    +638.5 / +15.0 ps               r14
scan ports, setup SS / hold FF             500 ps budget    +269.9 / +13.2 ps               r14
insertion delay, core (SS / FF)            350 ps           281.5 / 170.0 ps                r14
insertion delay, control (SS / FF)         420 ps           256.3 / 149.8 ps                r14
skew per domain and between (SS / FF)      80 ps            63.5 / 38.6 ps                  r14
static IR drop per rail                    3%               2.06% VDD, 2.21% VSS            r14
power on the workload at SS                none             92.1 mW (146 mA)                r14
SLVT share of cells                        28%              0.96%                           r14
die area                                   31,410 um2       31,408.0 um2                    r14
outline, width to height                   3:2              1.4996                          r14
starting utilization                       60%              60.0%                           r14
bus pins in bit order, beside handshakes   every bus        every bus                       r14
nets above M7 / above M9                   0 / 0            0 / 0                           r14
DRC and LVS                                clean            0 markers, LVS clean            r14
frame time from the workload's blocks      4.166 ms         1.97 ms (546 cycles)            r14
scan                                       8 chains         8 chains, 8,955 flops           r14
lines / branches covered                   90% / 90%        99.4% / 98.3%                   r14
mutants caught, all / control              85% / 70%        27 of 30 / 18 of 20             r14
placed cells                               about 50,000     40,329                          r14
=========================================  ===============  ==============================  ======

Release 1.2
-----------

Release 1.2 adds the reset ECO layouts, ``pau_eco`` and ``pau_compact_eco``, and keeps
the two released layouts as released.

Releases 1.0 and 1.1 synchronize each reset pin on assertion as well as release, so
their valid and ready outputs keep their values for two or three clock edges after a
reset pin falls and are unknown at power-up until the clock runs. The reset ECO makes
the ten valid and ready outputs (``pix_tready``, ``ref_tready``, ``dec_tvalid`` and
``rec_tvalid`` with ``rst_core_n``, and ``cfg_awready``, ``cfg_wready``, ``cfg_arready``,
``cfg_bvalid``, ``cfg_rvalid`` and ``cfg_irq`` with ``rst_ctrl_n``) low from the pin's
falling edge, with no clock, as the AXI4 and AXI4-Stream protocols ask. Every
interface's partner must then be reset with the block's reset of its domain (the
integration notes, Resets). **A new chip should take an ECO layout**, ``pau_eco``, or
``pau_compact_eco`` for the smaller die.

The change is an ECO on each release database, as the specification's ECO rule asks.
The released RTL, bench and scripts stay as they are and rebuild both release databases
with their hashes. ``eco/`` holds the RTL, test and constraint patches, which make
applies to a copy in ``build/eco_src``, and the ECO script ``eco/eco.tcl``. The script
finds each port's buffer by query, puts an AND2 with the pin's level in front of a buffer
or an OR2 with its complement in front of an inverter, gives each reset a buffer and an
inverter of its own beside its input buffer, places every new cell on sites freed of
fill without moving any other cell, lets the repair buffer the long core reset nets,
refills, routes the changed nets incrementally and writes the database, views and GDS.
Each pin gets a bound of its own to its gated ports, one period of its clock at SS. Run
r16 built the first ECO layouts, and r17 ran their whole sign-off and own checks.

The release run r18 first cloned commit daae1f0. It rebuilt ``pau`` and ``pau_compact``
and failed on ``pau_eco``, because no target of ``make signoff`` built the synthesis of
the patched RTL that the ECO configurations name as their reference netlist. Commit
2625c53 made their sign-off target depend on it, and a clean clone of 2625c53 rebuilt
all four configurations in 74 minutes. ``pau`` and ``pau_compact`` gave **SIGNOFF PASS**,
and both ECO configurations **SIGNOFF OPEN** on a crossing entry for the reset pins'
fan-out to the output gates, which matched nothing and which the pending list held.
With ``--release``, where nothing may be open, it failed them. Every own check passed on
all four layouts, and all 38 known-bad inputs failed their checks. The routed databases
have the hashes ``b701286783b185f9`` (``pau``), ``48770cca74b14271`` (``pau_compact``),
``0780c77c3b788644`` (``pau_eco``) and ``6885d5933ab89e3d`` (``pau_compact_eco``), the
ECO databases those of r17.

.. image:: ../runs/pau_eco_layout.png
   :width: 420

.. image:: ../runs/pau_compact_eco_layout.png
   :width: 420

The pictures show the ECO's gates and buffers and their nets over each layout's cells.

Targets of the reset ECO layouts
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Figures are from run r17 on the ECO layouts of r16 (commit 5e99037), against the same
limits as their releases. Release 1.2.1 (r19, commit eda9544) rebuilt the same databases
and measured the same figures. The crossings row is release 1.2.1's, since release 1.2
left that check open (r18).

=========================================  ===============  =====================  =====================  ======
target                                     limit            ``pau_eco``            ``pau_compact_eco``    run
=========================================  ===============  =====================  =====================  ======
cells moved / resized                      0 / 0            0 / 0                  0 / 0                  r17
cells removed, fill aside                  0                0                      0                      r17
cells added                                60               17                     18                     r17
nets rerouted                              150              29                     28                     r17
core clock, setup at SS with 5% OCV        1.0 GHz, 0 ps    +41.3 ps               +55.8 ps               r17
control clock, setup at SS                 500 MHz, 0 ps    +618.4 ps              +618.4 ps              r17
hold at FF, func / shift                   0 ps (10 ps)     +12.3 / +12.3 ps       +11.2 / +11.2 ps       r17
hold at TT / SS                            0 ps             +19.8 / +31.5 ps       +20.0 / +30.7 ps       r17
scan shift setup at SS, core / control     100 MHz, 0 ps    +9,041.3 / +8,693.5    +9,055.8 / +8,637.9    r17
reset pin to gated port, SS (least slack)  1 clock period   378.4 ps (+621.6)      348.9 ps (+651.2)      r17
``pix_`` ports, setup SS / hold FF         450 ps budget    +130.5 / +13.1 ps      +120.6 / +15.4 ps      r17
``ref_`` ports, setup SS / hold FF         550 ps budget    +41.3 / +13.5 ps       +55.8 / +12.2 ps       r17
``dec_`` ports, setup SS / hold FF         550 ps budget    +83.7 / +37.1 ps       +105.2 / +30.5 ps      r17
``rec_`` ports, setup SS / hold FF         400 ps budget    +130.0 / +23.7 ps      +143.8 / +16.8 ps      r17
``cfg_`` ports, setup SS / hold FF         900 ps budget    +693.5 / +14.9 ps      +637.9 / +15.1 ps      r17
scan ports, setup SS / hold FF             500 ps budget    +258.9 / +14.1 ps      +269.9 / +13.8 ps      r17
insertion delay, core (SS / FF)            350 ps           310.1 / 187.8 ps       281.5 / 170.0 ps       r17
insertion delay, control (SS / FF)         420 ps           295.2 / 167.9 ps       256.3 / 149.8 ps       r17
skew per domain and between (SS / FF)      80 ps            64.1 / 43.5 ps         62.8 / 38.6 ps         r17
static IR drop per rail                    3%               2.28% VDD, 1.79% VSS   2.06% VDD, 2.21% VSS   r17
power on the workload at SS                none             92.2 mW                92.1 mW                r17
SLVT share of cells                        28%              1.41%                  0.96%                  r17
die area                                   frozen outline   40,764.7 um2           31,408.0 um2           r17
nets above M7 / above M9                   0 / 0            0 / 0                  0 / 0                  r17
DRC and LVS                                clean            0 markers, LVS clean   0 markers, LVS clean   r17
outputs low with their pin, power-up       ten outputs      ten, RTL and netlist   ten, RTL and netlist   r17
reset pins reach synchronizers and ports   only those       only those             only those             r17
crossings (sign-off)                       pass             3 of 3, pass           3 of 3, pass           r19
scan                                       8 chains         8 chains, 8,955 flops  8 chains, 8,955 flops  r17
lines / branches covered                   90% / 90%        99.4% / 98.3%          99.4% / 98.3%          r17
mutants caught, all / control              85% / 70%        27 of 30 / 18 of 20    27 of 30 / 18 of 20    r17
placed cells                               about 50,000     39,520                 40,347                 r17
=========================================  ===============  =====================  =====================  ======

The port rows give the worst slack of each interface in either direction; the gated
outputs' own setup slack at SS is +310.5 (``pix_``), +183.2 (``ref_``), +168.4 (``dec_``),
+349.7 (``rec_``) and +862.4 ps (``cfg_``) on ``pau_eco``. The delay of each pin to each
of its ports at SS and FF is in the integration notes (Resets) and in each ECO hand-off
folder (``reports/reset_falls.txt``).

Release 1.2.1
-------------

Release 1.2.1 changes two things against release 1.2, and no layout:

* The ECO configurations no longer carry a crossing entry for the reset pins' fan-out
  to the output gates. The crossing check searches crossings into registers, the pins
  reach no register but their synchronizers, and the entry matched nothing. Without it
  the check passes (3 of 3 on both ECO databases), so the two pending rows that held
  release 1.2 open are gone. ``make check-reset-fanout`` still covers the gates' side.
* The frame tag counter is specified as the RTL keeps it. It advances when the
  decimator takes a start of frame, so a start cut by a core reset before that gets no
  tag and the next frame takes it. A new test in the ECO test patch (``tag_cut``)
  checks it, and a fault that counts at the ``pix_`` handshake fails it.

The release run r19 cloned commit eda9544 and ran ``make signoff``, which rebuilt all
four layouts from the sources in 86 minutes and gave **SIGNOFF PASS** for each, with the
record check holding each to its figures in ``runs/signoff.csv``. The routed databases
have the hashes of release 1.2 (``b701286783b185f9``, ``48770cca74b14271``,
``0780c77c3b788644`` and ``6885d5933ab89e3d``). Every own check passed in all four, all
38 known-bad inputs of the own checks and hand-off reports failed them, and the
sign-off's fault check caught all of its faults (three in each release configuration,
five in each ECO configuration). ``signoff run --release`` then passed for ``pau_eco``
and ``pau_compact_eco`` on the same build. The layouts of r12, r14 and r17 are those that
r19 rebuilt, with the same hashes.

The sign-off of both ECO layouts ends **SIGNOFF PASS** (31 passed each in r19, the
record, frozen, goals and fault checks included), and ``signoff run --release`` passes
on both. The crossing check searches crossings into registers, and the reset pins still
reach no register but their synchronizers, so the released reset entry is the only one
it needs. The pins' new fan-out to the gates drives ports only and is checked by
``make check-reset-fanout``, which traces each pin in the final database to exactly its
synchronizers and its ports, and fails on a database with one gate moved to the other
reset. Release 1.2 carried an entry for that fan-out, which matched nothing and left
both configurations open (r16 to r18).

Release 1.3
-----------

Release 1.3 adds the speed grade ``pau_fast`` and changes nothing in the four released
layouts. The chip's fast bin runs every encoder core at 1.1 GHz. ``pau_fast``
(``signoff/pau_fast.toml``) is the reset ECO's design, RTL and test patch unchanged,
laid out again for a 909 ps core clock and a 1,818 ps control clock, with every other
target kept in ps as at 1.0 GHz. It takes the slot of release 1.0 with the same die,
every pin at its release rectangle, layer, edge and order (the sign-off's frozen check,
with no exception), the same grid and bump rule, and the same mean clock arrival at the
port registers, which the chip balances its partners to (within 10 ps at SS and FF, the
project's clock check). It is built by the releases' scripts with the grade's settings
(``flow/grade_fast.tcl``) and its constraints as a patch over the ECO's copy
(``fast/constraints.patch``). The specification and plan (Speed grade at 1.1 GHz)
derives its budgets and settings, and the integration notes give its clocks, footprint
and figures.

The flow's new steps for the grade (delay cells on the ``ref_tdata`` branch, the gate of
the decimated outputs at its port, the clock balance at the core root, the memories'
hold margin and a second ECO round) are settings of ``flow/grade_fast.tcl`` that the
release layouts do not set. The project's clock check now also measures the mean clock
arrival at the port registers, and the hand-off folders gain a report of the leakage by
cell flavour.

Against the plan's estimates from the release's slacks (``ref_`` inputs -51 ps,
``dec_tready`` -9 ps), the first layout (r20) met setup with +8.8 and +6.4 ps but held
82 ps of hold cells on the ring's enable path and 9.97 ps of hold at FF. The runs that
closed it moved the ``ref_tdata`` hold delay onto the data branch (r21), put the
decimated output gate and its enable logic at the ``dec_tready`` pin with a 12 ps buffer
ahead of the gate (r22), made the flow hold the clock balance with a sized buffer at the
core root and kept 16 ps of hold at the memories' inputs (r23). r24 is the whole
sign-off of the final layout, commit 387dd18.

The release run r25 cloned commit 90d9267 and ran ``make signoff``, which rebuilt all
five layouts from the sources in 81 minutes and gave **SIGNOFF PASS** for each of
``pau``, ``pau_compact``, ``pau_eco``, ``pau_compact_eco`` and ``pau_fast``, with the
record check holding each to its figures in ``runs/signoff.csv``. The four released
databases kept their hashes (``b701286783b185f9``, ``48770cca74b14271``,
``0780c77c3b788644`` and ``6885d5933ab89e3d``), and ``pau_fast`` rebuilt to that of its
sign-off run r24 (``f2181521518d2d7d``). Every own check passed in all five, and
``signoff run signoff/pau_fast.toml --release`` passed on the same build. All 56
known-bad inputs of the own checks and hand-off reports failed them. Two of them, the
clock balance's on ``pau`` and ``pau_fast``, were left out of r25's fault target by a
Makefile slip and were run on the same build after its fix (commit 036d0fb). The
sign-off's fault check caught all of its faults (three in each release configuration,
five in each ECO configuration and in ``pau_fast``).

Run r26, after the release, added a report of the clock slew at every pin of the clock
networks to the own clock check and read it on the five databases of r25. It judges
nothing, because neither the specification nor the constraints set a limit on clock
paths (see Open and weak points).

The layout picture of ``pau_fast`` is ``runs/pau_fast_layout.png``.

Targets of the speed grade
~~~~~~~~~~~~~~~~~~~~~~~~~~

The figures of ``pau_fast`` come from r24 (commit 387dd18), which r25 rebuilt to the
same database.

=========================================  ===============  ==============================  ==============================  ======
target                                     limit            release 1.0 (``pau``, r12)       ``pau_fast``                    run
=========================================  ===============  ==============================  ==============================  ======
core clock, setup at SS with 5% OCV        0 ps             1.0 GHz, +40.0 ps               1.1 GHz, +33.4 ps               r24
control clock, setup at SS                 0 ps             500 MHz, +618.4 ps              550 MHz, +522.9 ps              r24
hold at FF, func / shift                   0 ps (10 ps)     +12.3 / +12.3 ps                +13.2 / +13.2 ps                r24
hold at TT / SS                            0 ps             +20.1 / +30.6 ps                +20.6 / +32.2 ps                r24
scan shift setup at SS, core / control     100 MHz, 0 ps    +9,040.0 / +8,697.0 ps          +9,124.4 / +8,704.9 ps          r24
``pix_`` ports, setup SS / hold FF         450 ps budget    +129.2 / +13.3 ps               +39.5 / +19.1 ps                r24
``ref_`` ports, setup SS / hold FF         550 ps budget    +40.0 / +13.6 ps                +41.7 / +13.8 ps                r24
``dec_`` ports, setup SS / hold FF         550 ps budget    +82.4 / +37.7 ps                +39.5 / +32.4 ps                r24
``rec_`` ports, setup SS / hold FF         400 ps budget    +128.8 / +23.7 ps               +69.9 / +20.9 ps                r24
``cfg_`` ports, setup SS / hold FF         900 ps budget    +697.0 / +14.9 ps               +522.9 / +18.1 ps               r24
scan ports, setup SS / hold FF             500 ps budget    +257.7 / +14.2 ps               +179.5 / +16.1 ps               r24
reset pin to gated port, SS (least slack)  1 clock period   none (no gates)                 323.1 ps (+585.9)               r24
insertion delay, core (SS / FF)            350 ps           310.1 / 187.8 ps                309.0 / 185.4 ps                r24
insertion delay, control (SS / FF)         420 ps           295.2 / 167.9 ps                298.7 / 169.4 ps                r24
skew per domain and between (SS / FF)      80 ps            64.1 / 43.5 ps                  62.2 / 37.5 ps                  r24
port registers from their mean, SS         5% of period     23.7 ps of 50                   24.1 ps of 45.5                 r24
core port registers' mean, SS / FF         release +-10 ps  281.5 / 166.3 ps (r20)          283.3 / 168.5 ps                r24
control port registers' mean, SS / FF      release +-10 ps  284.1 / 163.9 ps (r20)          291.9 / 164.7 ps                r24
pins, pin order, outline against 1.0       no change        -                               0 changes                       r24
static IR drop per rail                    3%               2.28% VDD, 1.79% VSS            2.17% VDD, 1.97% VSS            r24
memory power in the drop analysis          none             5.0 / 3.0 mW                    5.5 / 3.3 mW                    r24
power on the workload at SS                none             92.2 mW (146 mA)                101.5 mW (161 mA)               r24
SLVT share of cells                        28% (grade 8%)   1.40%                           3.03%                           r24
leakage at SS, SLVT / all standard cells   none             not reported                    70.2 / 492.3 uW                 r24
die area, frozen outline goal              40,760-40,770    40,764.7 um2                    40,764.7 um2                    r24
starting utilization                       46%              45.9%                           45.9%                           r24
nets above M7 / above M9                   0 / 0            0 / 0                           0 / 0                           r24
DRC and LVS                                clean            0 markers, LVS clean            0 markers, LVS clean            r24
frame time from the workload's blocks      4.166 ms         1.97 ms (546 cycles, 1 ns)      1.787 ms (546 cycles, 909 ps)   r24
scan                                       8 chains         8 chains, 8,955 flops           8 chains, 8,955 flops           r24
lines / branches covered                   90% / 90%        99.4% / 98.3%                   99.35% / 98.30%                 r24
mutants caught, all / control              85% / 70%        27 of 30 / 18 of 20             27 of 30 / 18 of 20             r24
placed cells                               about 50,000     39,503                          40,687                          r24
=========================================  ===============  ==============================  ==============================  ======

The release 1.0 column is run r12 unless it names r20, which measured release 1.0's
clock balance on its own database. The port rows give each interface's worst slack in
either direction (``scripts/signoff_figures.py`` on the sign-off's timing reports).
``pau_fast`` passes its whole sign-off (**SIGNOFF PASS**, 30 passed in r24) and every own
check: scan shift through every chain, four-state reset on the RTL and the final
netlist, clock insertion, skew and balance at SS and FF, utilization and the grade's
SLVT budget of 8%, the reset fan-out and falls against the one-period bounds, and the
window and compare-tree paths (worst +56.1 ps, 2.3 ps of it in wires). Its hand-off
folder is ``build/fast/handoff`` with the release's views and one more report, the
leakage by cell flavour.

Release 1.3.1
-------------

Release 1.3.1 changes no layout, RTL, constraint or layout setting of a released
configuration. It adds to the own checks of ``pau_eco``, ``pau_compact_eco`` and
``pau_fast`` a simulation of the final netlist with delays, at SS with the maximum and
at FF with the minimum delays of an SDF written from the sign-off's own parasitics.
The reset_ports test checks every gated output at the constraints' bound of one period
of its domain's clock, and a scan shift loads two patterns through every chain with
``scan_en`` changed only while the clocks are stopped. The specification and plan
(Reset ECO, Timed simulation) gives the set-up. Run r28 measured the falls at 2 to 17% under the
hand-off report, the slowest 336 ps at SS and 213 ps at FF (``dec_tvalid`` on
``pau_eco``), with no timing check fired. Five known-bad inputs go with it.

The reset fan-out check now finds each pin's gates by connectivity and the cells'
functions instead of the ECO script's names, so ``pau_fast`` reports its synthesized
gates, and it fails a gated port that a register reaches with no gate on the way. A new
known-bad input removes one of ``pau_fast``'s synthesized gates. Run r27 traced the
decimated output gate of ``pau_fast``, which the tree builder moves 58 um from its port
buffer. Holding it there would make the core tree 24 ps later than the clock balance can
take back, so the flow was not changed and the hash stands.

The README became a front page, and these release notes took the history and the full
tables. The speed grade's review cases were renumbered G1 to G5.

The release run r29 cloned commit 24fe87e and ran ``make signoff``, which rebuilt all
five layouts in 102 minutes and gave **SIGNOFF PASS** for each, every own check passing,
the new simulation included. Every database kept its hash, ``signoff run
signoff/pau_fast.toml --release`` passed, and all 71 known-bad inputs of the own checks
and hand-off reports failed them, the clock balance faults of ``pau`` and ``pau_fast``
among them.

Release 1.6
-----------

Release 1.6 finds each reference by its frame number, and lays all five configurations
out again from the new RTL. Release 1.5 found it by its place in the memory agent's
stream, and two faults of that rule showed in both RTL configurations (run r36):

* An extra start of frame inside a stored frame (``tuser[0]`` also set on a later beat)
  broke that reference, as specified, but the ring also counted it as a place. From
  then on no request matched a start, and the block stopped until a core reset.
* After a core reset the ring knew the first frame sent whole only by its tag and the
  signature of its first word, so a frame kept from 256 tags earlier with the same first
  word was taken for it, and every later frame was searched against the frame 256
  before it.

The frame number counter has 32 bits and no reset, and its low byte is the tag (the
specification, Frame numbers and the reference-present rule). The tag fields of quarter
line 0 word 1 and quarter line 1 words 0 and 1 of every frame carry the number's upper
bytes on ``dec_``, and every other beat carries the tag. A request asks for the previous
frame by its number, and the ring takes a start of frame with the requested tag on
trial: it writes the frame's lines as usual, compares each number byte as it arrives,
and takes the lines back and drops the frame, without an event, when a byte differs
(Finding the reference). The ring counts nothing on ``ref_``. The places, the count of
frames sent whole, the first frame's tag and signature, and the one-cycle wait of a start
of frame in the ring's input register are gone, and synthesis gives 17,796.7 um2 of
cells against 17,801.0. A reference whose number bytes arrive damaged is now dropped as
a stale frame, and the block waits for it; on release 1.5 a tag error on those beats
broke the reference.

The tests patch adds ref_sof, stale_lap and stale_upper, each of which fails on the RTL
of release 1.5, and it changes the locked bench's check of the tag field on the number
fields, which the locked bench must take over to pass on this RTL (the testbench notes,
Frame number fields). ``make frame-rate`` patches the locked full-frame bench in the same
way. The fault lists hold the ring's tag and number checks removed (review case S1, left
out since release 1.5), quarter line 1's number bytes not compared, a rejected frame's
line kept counted, the counter cleared by the control reset and, for the ECO and the
speed grade, counted at the ``pix_`` handshake. stale_wrap lost its wait before each
core reset, which only the count of frames sent whole needed, and the bench's runs take
35 to 42 s together in the sign-off (36 to 42 s in release 1.5).

The outlines stay frozen: 46.3% starting utilization in the release outline and 60.5%
in the compact one. The clock tree's memory branch correction may add four buffers to a
branch instead of two: on the speed grade's new placement the clock branch of
``u_cur_buf.g_mem[0]`` was tapped beside the root and still clocked 25 ps early after two,
and the own clock check read 84.3 ps of skew at SS against 80 (70.7 ps with the
change). The other layouts took no second extra buffer and came out the same with it.

The release run r36 ran in three clones side by side, one for ``pau`` and ``pau_eco``,
one for ``pau_compact`` and ``pau_compact_eco`` and one for ``pau_fast``. They built
every layout into empty folders from commit b207e03 and then moved to commit 4515f40
(the tests, the faults and the branch correction), where make ran again every stage
whose inputs had changed; the databases of ``pau``, ``pau_compact`` and the two ECO
layouts came out the same as before the move. Two more clean clones of 4515f40 built all
five into empty folders and gave the same five database hashes. Each configuration ran
``make CONFIG=NAME signoff-one SIGNOFF_ARGS=--record``: **SIGNOFF PASS** on all five,
every own check passing, and ``runs/signoff.csv`` recorded from them. The known-bad
inputs of the own checks and hand-off reports were all caught (11 on ``pau``, 10 on
``pau_compact``, 18 on each ECO layout, 19 on ``pau_fast``). ``signoff run --release``
passed on all five (31 checks on each ECO layout and ``pau_fast``, 30 on the others).
The run record r36 gives the runs and the figures.

Targets of release 1.6
~~~~~~~~~~~~~~~~~~~~~~

All figures are from run r36. Timing is the sign-off's; insertion, skew, port registers'
means and clock slew are the own clock check's, and the port budgets' slack the port
report's, on the flow's extraction.

=====================================  ===============  ==================  ==================  ==================  ===================  ==================
target                                 limit            ``pau``             ``pau_compact``     ``pau_eco``         ``pau_compact_eco``  ``pau_fast``
=====================================  ===============  ==================  ==================  ==================  ===================  ==================
core / control clock                                    1.0 GHz / 500 MHz   1.0 GHz / 500 MHz   1.0 GHz / 500 MHz   1.0 GHz / 500 MHz    1.1 GHz / 550 MHz
core clock, setup at SS with 5% OCV    0 ps             +57.8 ps            +57.5 ps            +57.6 ps            +57.5 ps             +12.3 ps
control clock, setup at SS             0 ps             +615.5 ps           +604.5 ps           +615.5 ps           +604.5 ps            +516.8 ps
hold at FF, func / shift               0 ps (10 ps)     +10.5 / +10.5 ps    +13.3 / +13.3 ps    +10.5 / +10.5 ps    +13.3 / +13.3 ps     +12.7 / +12.7 ps
reset pin to gated port, least slack   1 clock period   no gates            no gates            +623.5 ps           +638.7 ps            +472.1 ps
timed simulation, slowest fall SS/FF   1 clock period   no gates            no gates            357 / 192 ps        310 / 170 ps         409 / 220 ps
core insertion delay, SS / FF          350 ps           297.9 / 180.1 ps    309.3 / 190.9 ps    297.9 / 180.1 ps    309.3 / 190.9 ps     312.4 / 185.9 ps
control insertion delay, SS / FF       420 ps           287.8 / 165.1 ps    258.1 / 145.0 ps    287.8 / 165.1 ps    258.2 / 145.1 ps     301.6 / 173.2 ps
skew, SS / FF                          80 ps            54.5 / 31.4 ps      67.0 / 55.0 ps      54.5 / 31.4 ps      67.0 / 55.0 ps       70.7 / 41.0 ps
core port registers' mean, SS / FF     release +-10 ps  280.4 / 168.5 ps    not judged          not judged          not judged           286.5 / 170.8 ps
control port registers' mean, SS / FF  release +-10 ps  279.9 / 161.0 ps    not judged          not judged          not judged           293.0 / 168.9 ps
clock slew, worst tree pin SS / FF     80 ps            65.8 / 59.1 ps      72.9 / 68.6 ps      65.8 / 59.1 ps      72.9 / 68.6 ps       63.0 / 44.1 ps
clock port nets at SS, core / control  80 ps            79.3 / 79.2 ps      68.2 / 68.8 ps      79.3 / 79.3 ps      68.2 / 68.8 ps       73.2 / 71.7 ps
data transition, worst pin at SS       160 ps           125.2 ps            127.3 ps            125.2 ps            127.3 ps             129.2 ps
pixels in, setup slack at SS           450 ps budget    +99.2 ps            +105.2 ps           +99.2 ps            +105.2 ps            +76.4 ps
reference in, setup slack at SS        550 ps budget    +100.1 ps           +79.5 ps            +99.0 ps            +79.5 ps             +43.5 ps
decimated out, setup slack at SS       550 ps budget    +146.5 ps           +136.0 ps           +146.6 ps           +136.0 ps            +98.7 ps
records out, setup slack at SS         400 ps budget    +409.5 ps           +418.4 ps           +392.4 ps           +395.7 ps            +310.4 ps
AXI4-Lite in / out, setup at SS        900 ps budgets   +718.4 / +874.8 ps  +721.8 / +877.0 ps  +718.1 / +873.6 ps  +721.6 / +861.4 ps   +573.7 / +684.2 ps
a pass's last read to its best         10 cycles        9 cycles            9 cycles            9 cycles            9 cycles             9 cycles
outline, starting utilization          3:2, 46%         1.498, 46.3%        1.500, 60.5%        1.498, 46.3%        1.500, 60.5%         1.498, 46.2%
scan shift at 100 MHz, setup SS        0 ps             +8691 ps, 8 chains  +8696 ps, 8 chains  +8690 ps, 8 chains  +8696 ps, 8 chains   +8724 ps, 8 chains
signal layers; power straps            M1-M7; M8, M9    M2-M7; M8, M9       M2-M7; M8, M9       M2-M7; M8, M9       M2-M7; M8, M9        M2-M7; M8, M9
static IR drop, VDD / VSS              3%               2.02% / 1.79%       2.06% / 2.22%       2.02% / 1.79%       2.06% / 2.22%        2.11% / 1.96%
power on the workload at SS            none             92.9 mW             92.8 mW             92.9 mW             92.8 mW              101.7 mW
SLVT share of cells                    28% (grade 8%)   3.06%               2.52%               3.06%               2.52%                3.73%
die area (um2)                         per outline      40,764.7            31,408.0            40,764.7            31,408.0             40,764.7
placed cells                           about 50,000     42,427              43,283              42,454              43,309               42,448
DRC markers, LVS                       0, clean         0, clean            0, clean            0, clean            0, clean             0, clean
frame time at 2560x1440                4.166 ms         1.97 ms             1.97 ms             1.97 ms             1.97 ms              1.79 ms
whole sign-off in the release run      SIGNOFF PASS     PASS (r36)          PASS (r36)          PASS (r36)          PASS (r36)           PASS (r36)
release bars (``--release``)           pass             PASS (r36)          PASS (r36)          PASS (r36)          PASS (r36)           PASS (r36)
=====================================  ===============  ==================  ==================  ==================  ===================  ==================

Release 1.5.1
-------------

Release 1.5.1 signs off ``pau_eco``, which release 1.5 left open on the transition
limit at three reset pins of its gates. The reset ECO left the buffering of its new
reset nets to the repair, from placement estimates, and on release 1.5's ``pau`` the
repair put one buffer at the west edge that drove gates at the east and north edges
(177 ps at SS against 160, run r34). The ECO script now gives each gate further than
60 um from its reset root a chain of ``BUFx4`` buffers of its own, one beside the root
and one at each further step of at most 60 um, along the root's row and then up or down
the gate's channel between the macros (the specification, Reset ECO, Logic); the repair
that follows found nothing left to do. On its own extraction the ECO reads the core
gates' reset pins at 24.5 to 32.0 ps on ``pau_eco`` and 25.5 to 38.8 ps on
``pau_compact_eco``, worst over both corners. Only the two ECO layouts change: the
release databases that the ECO reads, and ``pau``, ``pau_compact`` and ``pau_fast``,
are those of release 1.5.

The release run r35 ran in two clean clones of commit b05cdcf, each with a copy of run
r34's build folder for its cores, so that every stage of the release databases read
"inputs unchanged" and the ECO and every stage after it ran again; two more clean
clones built the same release and ECO databases from empty folders. ``make
CONFIG=NAME signoff-one SIGNOFF_ARGS=--record`` gave **SIGNOFF PASS** on ``pau_eco``
and ``pau_compact_eco`` (30 checks each), every own check passed, and
``runs/signoff.csv`` holds their rows from it. All 18 known-bad inputs of each were
caught. ``signoff run --release`` passed on both (31 checks each). ``pau_compact_eco``'s first sign-off in the run failed its faults check
on a full disk ("No space left on device" while copying the project) and was run again
from the start after old build folders were removed. The run record r35 gives the
chains, the pictures and the figures.

Targets of release 1.5.1
~~~~~~~~~~~~~~~~~~~~~~~~

Figures of ``pau_eco`` and ``pau_compact_eco`` are from run r35, the others from run
r34, as the last two rows say. Timing is the sign-off's; insertion, skew, port
registers' means and clock slew are the own clock check's, and the port budgets' slack
the port report's, on the flow's extraction.

=====================================  ===============  ==================  ==================  ==================  ===================  ==================
target                                 limit            ``pau``             ``pau_compact``     ``pau_eco``         ``pau_compact_eco``  ``pau_fast``
=====================================  ===============  ==================  ==================  ==================  ===================  ==================
core / control clock                                    1.0 GHz / 500 MHz   1.0 GHz / 500 MHz   1.0 GHz / 500 MHz   1.0 GHz / 500 MHz    1.1 GHz / 550 MHz
core clock, setup at SS with 5% OCV    0 ps             +36.6 ps            +43.8 ps            +37.7 ps            +43.1 ps             +12.6 ps
control clock, setup at SS             0 ps             +628.6 ps           +602.0 ps           +628.7 ps           +601.6 ps            +521.4 ps
hold at FF, func / shift               0 ps (10 ps)     +12.3 / +12.3 ps    +12.7 / +12.7 ps    +12.3 / +12.3 ps    +12.7 / +12.7 ps     +12.8 / +12.8 ps
reset pin to gated port, least slack   1 clock period   no gates            no gates            +672.5 ps           +624.0 ps            +582.2 ps
timed simulation, slowest fall SS/FF   1 clock period   no gates            no gates            281 / 151 ps        354 / 190 ps         304 / 160 ps
core insertion delay, SS / FF          350 ps           302.3 / 182.7 ps    302.8 / 182.4 ps    302.3 / 182.7 ps    302.8 / 182.5 ps     322.6 / 189.4 ps
control insertion delay, SS / FF       420 ps           293.6 / 169.7 ps    275.0 / 155.9 ps    293.6 / 169.7 ps    275.2 / 155.9 ps     296.6 / 170.4 ps
skew, SS / FF                          80 ps            53.8 / 32.9 ps      55.3 / 36.6 ps      53.8 / 32.9 ps      55.3 / 36.5 ps       66.8 / 35.2 ps
core port registers' mean, SS / FF     release +-10 ps  281.7 / 168.0 ps    not judged          not judged          not judged           288.4 / 169.8 ps
control port registers' mean, SS / FF  release +-10 ps  285.5 / 165.5 ps    not judged          not judged          not judged           289.2 / 166.1 ps
clock slew, worst tree pin SS / FF     80 ps            63.0 / 39.4 ps      65.5 / 57.8 ps      63.0 / 39.5 ps      65.5 / 57.8 ps       64.3 / 52.7 ps
clock port nets at SS, core / control  80 ps            70.9 / 74.0 ps      68.2 / 68.2 ps      70.9 / 74.0 ps      68.2 / 68.2 ps       73.2 / 69.4 ps
data transition, worst pin at SS       160 ps           125.7 ps            126.6 ps            125.7 ps            126.6 ps             128.5 ps
pixels in, setup slack at SS           450 ps budget    +133.6 ps           +132.0 ps           +133.6 ps           +131.6 ps            +72.6 ps
reference in, setup slack at SS        550 ps budget    +65.1 ps            +68.6 ps            +65.1 ps            +68.1 ps             +56.8 ps
decimated out, setup slack at SS       550 ps budget    +140.4 ps           +122.5 ps           +140.4 ps           +122.5 ps            +99.9 ps
records out, setup slack at SS         400 ps budget    +396.5 ps           +413.7 ps           +372.5 ps           +398.1 ps            +304.7 ps
AXI4-Lite in / out, setup at SS        900 ps budgets   +719.1 / +886.4 ps  +682.7 / +860.6 ps  +718.7 / +863.8 ps  +682.8 / +860.6 ps   +568.0 / +683.4 ps
a pass's last read to its best         10 cycles        9 cycles            9 cycles            9 cycles            9 cycles             9 cycles
outline, starting utilization          3:2, 46%         1.498, 46.3%        1.500, 60.5%        1.498, 46.3%        1.500, 60.5%         1.498, 46.3%
scan shift at 100 MHz, setup SS        0 ps             +8688 ps, 8 chains  +8655 ps, 8 chains  +8689 ps, 8 chains  +8656 ps, 8 chains   +8718 ps, 8 chains
signal layers; power straps            M1-M7; M8, M9    M2-M7; M8, M9       M2-M7; M8, M9       M2-M7; M8, M9       M2-M7; M8, M9        M2-M7; M8, M9
static IR drop, VDD / VSS              3%               2.01% / 1.79%       2.06% / 2.23%       2.01% / 1.79%       2.06% / 2.23%        2.69% / 1.97%
power on the workload at SS            none             92.7 mW             92.8 mW             92.7 mW             92.8 mW              102.0 mW
SLVT share of cells                    28% (grade 8%)   3.12%               2.98%               3.12%               2.98%                4.34%
die area (um2)                         per outline      40,764.7            31,408.0            40,764.7            31,408.0             40,764.7
placed cells                           about 50,000     42,423              43,977              42,452              44,003               43,567
DRC markers, LVS                       0, clean         0, clean            0, clean            0, clean            0, clean             0, clean
frame time at 2560x1440                4.166 ms         1.97 ms             1.97 ms             1.97 ms             1.97 ms              1.79 ms
whole sign-off in the release run      SIGNOFF PASS     PASS (r34)          PASS (r34)          PASS (r35)          PASS (r35)           PASS (r34)
release bars (``--release``)           pass             PASS (r34)          PASS (r34)          PASS (r35)          PASS (r35)           PASS (r34)
=====================================  ===============  ==================  ==================  ==================  ===================  ==================

Release 1.5
-----------

Release 1.5 corrects which frame on ``ref_`` is searched as a reference, and lays all
five configurations out again from the new RTL. In releases 1.0 to 1.4 a frame that the
memory agent kept without a request could be searched in place of the previous frame
when it carried the requested tag: after both resets, after a control reset alone, or
256 frames back, with no flag or event (run r32). The block now finds the reference by
its place in the agent's stream (the specification, Frame tags and the
reference-present rule, Stream positions). The decimator counts the frames it sends
whole, a request carries its frame's place, and the ring counts the starts of frame it
takes and starts at the one with the requested place and tag. Places are 16 bits and go
on through a control reset. After a core reset, which the agent may keep its frames
through or not, the ring starts its count at the first frame sent whole after it, known
by its tag and a 32-bit signature of its first word, which the decimator keeps from the
edge at which that frame's last word enters the port register. The frame tag counter
has no reset, so tags never restart and the first tag after power-up is arbitrary.

The first release run of this release (r33) laid out a version with 10-bit places read
as at or after within 512, the tag restarting at each control reset, and the first
frame's words copied when it was counted. Three faults of it showed after that run: a
hang when ``dec_`` is held at the end of the first frame after a reset, a kept frame of
the same tag and first word after both resets, and more than 511 kept frames (run r34).

The top-level bench is locked, so the stale-frame tests come as a patch that make
applies to a copy (``tests/bench.patch``, ``make bench-src``), each inside one of the
twelve runs, all with the locked bench's ``+tag_kept``: stale_both, stale_ctrl,
stale_wrap, stale_place, stale_held, stale_corner and stale_many. The sign-off's fault
lists hold four copies of the RTL for the stream positions: without the place check,
taking the first start after a core reset as the first frame, taking the first frame's
words one cycle before its count, and clearing the tag at a control reset.

Every outline keeps its frozen die. The netlist's cells give 46.3% starting utilization
in the release outline and 60.5% in the compact one (60.49%, within the floorplan
check's half percent). The flow's changes for the new netlist are in run records r32
and r34: a memory's clock branch starts only beside a buffer of the clock tree; the
routed repair gives the control clock's pin the same buffer as the core clock's when the
core's port net takes one; ``pau`` now takes the speed grade's clock balance to release
1.0's port registers' means (its tree came out 13.4 ps early on the new netlist), whose
root trims include the SLVT sizes; on the speed grade the tree step sizes the root
delay buffer when one buffer carries the mean past its window, a root delay buffer is
added only while it brings the mean nearer, the routed repair passes over root sizes
that put the clock port net over its limit, sizes the control clock's root buffers
together and keeps a 10 ps setup margin, and the memory branches start with a
``BUFx6f``.

The documents were corrected in ten places: the data-net margin of the routed repair
(25%), which test decides var_class, the decimator's word rate, what a control reset
returns and the start of frame around it, the AXI4-Lite write handshake, ``pix_tready``
after a length error, the pixel framing bit, and the memory agent's ``dec_`` rule.

The release run r34 ran in three clean clones of commit f6e66bd side by side, one for
``pau`` and ``pau_eco``, one for ``pau_compact`` and ``pau_compact_eco`` and one for
``pau_fast``. Each configuration ran ``make CONFIG=NAME signoff-one
SIGNOFF_ARGS=--record``: **SIGNOFF PASS** on ``pau``, ``pau_compact``,
``pau_compact_eco`` and ``pau_fast``, and ``runs/signoff.csv`` recorded from them.
``pau_eco`` failed the electrical check: three pins of the reset ECO's gates on the core
reset net read up to 177 ps at SS against 160, so it is not released (Open and weak
points). The timed simulations of the own checks failed on their first run, since the
frame tag counter's flops started unknown, and passed again at commit 96db4f0 on the ECO
layouts and at a15d4a2 on ``pau_fast``, neither of which changes a stage of the layout.
Every other own check passed on the four layouts that signed off. The known-bad inputs of the own checks and hand-off reports were all caught on the four (11 on ``pau``, 10 on ``pau_compact``, 18 on ``pau_compact_eco``, 19 on ``pau_fast``) and not run on ``pau_eco``.
``signoff run --release`` passed on ``pau``, ``pau_compact``, ``pau_compact_eco`` and
``pau_fast``, and was not run on ``pau_eco``. The run record r34 gives the reruns and their causes.

Targets of release 1.5
~~~~~~~~~~~~~~~~~~~~~~

All figures are from run r34. Timing is the sign-off's; insertion, skew, port registers'
means and clock slew are the own clock check's, and the port budgets' slack the port
report's, on the flow's extraction.

=====================================  ===============  ==================  ==================  ==================  ===================  ==================
target                                 limit            ``pau``             ``pau_compact``     ``pau_eco``         ``pau_compact_eco``  ``pau_fast``
=====================================  ===============  ==================  ==================  ==================  ===================  ==================
core / control clock                                    1.0 GHz / 500 MHz   1.0 GHz / 500 MHz   1.0 GHz / 500 MHz   1.0 GHz / 500 MHz    1.1 GHz / 550 MHz
core clock, setup at SS with 5% OCV    0 ps             +36.6 ps            +43.8 ps            +36.5 ps            +43.5 ps             +12.6 ps
control clock, setup at SS             0 ps             +628.6 ps           +602.0 ps           +628.8 ps           +601.6 ps            +521.4 ps
hold at FF, func / shift               0 ps (10 ps)     +12.3 / +12.3 ps    +12.7 / +12.7 ps    +12.3 / +12.3 ps    +12.7 / +12.7 ps     +12.8 / +12.8 ps
reset pin to gated port, least slack   1 clock period   no gates            no gates            +660.5 ps           +635.0 ps            +582.2 ps
timed simulation, slowest fall SS/FF   1 clock period   no gates            no gates            304 / 181 ps        345 / 208 ps         304 / 160 ps
core insertion delay, SS / FF          350 ps           302.3 / 182.7 ps    302.8 / 182.4 ps    302.3 / 182.8 ps    303.0 / 182.6 ps     322.6 / 189.4 ps
control insertion delay, SS / FF       420 ps           293.6 / 169.7 ps    275.0 / 155.9 ps    293.6 / 169.7 ps    275.1 / 155.9 ps     296.6 / 170.4 ps
skew, SS / FF                          80 ps            53.8 / 32.9 ps      55.3 / 36.6 ps      53.8 / 32.9 ps      55.4 / 36.7 ps       66.8 / 35.2 ps
core port registers' mean, SS / FF     release +-10 ps  281.7 / 168.0 ps    not judged          not judged          not judged           288.4 / 169.8 ps
control port registers' mean, SS / FF  release +-10 ps  285.5 / 165.5 ps    not judged          not judged          not judged           289.2 / 166.1 ps
clock slew, worst tree pin SS / FF     80 ps            63.0 / 39.4 ps      65.5 / 57.8 ps      63.0 / 39.4 ps      65.5 / 57.8 ps       64.3 / 52.7 ps
clock port nets at SS, core / control  80 ps            70.9 / 74.0 ps      68.2 / 68.2 ps      70.9 / 74.0 ps      68.2 / 68.2 ps       73.2 / 69.4 ps
data transition, worst pin at SS       160 ps           125.7 ps            126.6 ps            177.0 ps            126.6 ps             128.5 ps
pixels in, setup slack at SS           450 ps budget    +133.6 ps           +132.0 ps           +133.6 ps           +131.6 ps            +72.6 ps
reference in, setup slack at SS        550 ps budget    +65.1 ps            +68.6 ps            +65.1 ps            +68.6 ps             +56.8 ps
decimated out, setup slack at SS       550 ps budget    +140.4 ps           +122.5 ps           +140.4 ps           +122.5 ps            +99.9 ps
records out, setup slack at SS         400 ps budget    +396.5 ps           +413.7 ps           +369.3 ps           +397.9 ps            +304.7 ps
AXI4-Lite in / out, setup at SS        900 ps budgets   +719.1 / +886.4 ps  +682.7 / +860.6 ps  +718.7 / +863.8 ps  +682.7 / +860.6 ps   +568.0 / +683.4 ps
a pass's last read to its best         10 cycles        9 cycles            9 cycles            9 cycles            9 cycles             9 cycles
outline, starting utilization          3:2, 46%         1.498, 46.3%        1.500, 60.5%        1.498, 46.3%        1.500, 60.5%         1.498, 46.3%
scan shift at 100 MHz, setup SS        0 ps             +8688 ps, 8 chains  +8655 ps, 8 chains  +8688 ps, 8 chains  +8656 ps, 8 chains   +8718 ps, 8 chains
signal layers; power straps            M1-M7; M8, M9    M2-M7; M8, M9       M2-M7; M8, M9       M2-M7; M8, M9       M2-M7; M8, M9        M2-M7; M8, M9
static IR drop, VDD / VSS              3%               2.01% / 1.79%       2.06% / 2.23%       2.01% / 1.79%       2.06% / 2.23%        2.69% / 1.97%
power on the workload at SS            none             92.7 mW             92.8 mW             92.7 mW             92.8 mW              102.0 mW
SLVT share of cells                    28% (grade 8%)   3.12%               2.98%               3.12%               2.98%                4.34%
die area (um2)                         per outline      40,764.7            31,408.0            40,764.7            31,408.0             40,764.7
placed cells                           about 50,000     42,423              43,977              42,439              43,994               43,567
DRC markers, LVS                       0, clean         0, clean            0, clean            0, clean            0, clean             0, clean
frame time at 2560x1440                4.166 ms         1.97 ms             1.97 ms             1.97 ms             1.97 ms              1.79 ms
whole sign-off in the release run      SIGNOFF PASS     PASS (r34)          PASS (r34)          FAIL (r34)          PASS (r34)           PASS (r34)
release bars (``--release``)           pass             PASS (r34)          PASS (r34)          not run             PASS (r34)           PASS (r34)
=====================================  ===============  ==================  ==================  ==================  ===================  ==================

Release 1.4
-----------

Release 1.4 adds transition limits to the constraints and closes every layout to them;
it changes no RTL. The specification derives 80 ps for every pin of both clock networks
and 160 ps for every other pin at SS (the specification and plan, Clocks, Transition
limits; the figures behind it are in the Liberty transition tables document, which
``scripts/slew_tables.py`` writes and ``make ci`` compares). The constraints set them in
both modes (``constraints/pau_transition.sdc``); the sign-off's modes read that file and
require a data limit no looser than 160 ps, and the hand-off constraints carry them.
``pau_fast`` takes the same figures, since they rest on the uncertainties and the tables,
not on the period.

On the release 1.3.1 databases 719 to 1,015 pins missed, in the flow's extraction: data
port nets whose synthesized output inverters drive the whole wire to the pin, memory
write-data nets, hold delay cells on long nets, high fan-out and other long nets, and the
``clk_core`` port nets of ``pau_compact``, ``pau_compact_eco`` (90.1 ps) and
``pau_fast`` (92.5 ps). No clock tree pin missed. Run r30 gives the classes and counts.

The routed database's repair now reads the limits. Where a clock port net misses, the
first buffer goes to the pin: ``pau_fast``'s delay buffer moved there, and
``pau_compact``'s trunk buffer, which drives six loads, got a ``BUFx4`` at the pin in
front of it. The port drivers of output nets that miss are freed for the design repair,
and the data nets are repaired to 25% under the limit in up to three rounds; a first
attempt at 10% failed sign-off on ``pau_compact`` by 2.6 ps on one net that the
sign-off's extraction reads 1.32 times the flow's capacitance (r30). The reset ECO
repairs its own reset nets to 30% under the limit. The own clock check judges every
clock network pin against the limit read from the constraints, at SS and FF in both
modes, with the port nets apart, and a new known-bad input (a leaf buffer cut to
``BUFx2``) must fail it. The chip's clock driver became an integration requirement: an
edge of at most 80 ps at SS at each clock pin (interface specification, Clocks).

Every hash changed. ``pau`` and ``pau_compact`` changed because their data nets were
repaired, and ``pau_compact`` also got its port buffer, which made its core tree about
20 ps later; ``pau_eco`` and ``pau_compact_eco`` were rebuilt by the reset ECO on the
changed bases; ``pau_fast`` changed for its repair and its moved delay buffer, sized
again by its balance step. The clock trees of ``pau`` and ``pau_eco`` are unchanged, and
``pau``'s port registers' means equal release 1.0's to 0.1 ps. ``pau_fast`` keeps the
release outline, pins and the balance of its frozen table (core mean 278.8 ps at SS,
2.7 ps before release 1.0's; control 291.9 ps, 7.8 ps after). Hold at FF is at least
+12.4 ps on every layout.

The release run r31 cloned commit 03c7e3f into an empty folder and ran ``make signoff
SIGNOFF_ARGS=--record``: **SIGNOFF PASS** on all five, every own check passing, the
judged clock slew among them, and ``runs/signoff.csv`` recorded from it. ``signoff run
signoff/NAME.toml --release`` passed on all five on that build (frozen, faults and
record included), and all 76 known-bad inputs of the own checks and hand-off reports
failed them, the downsized leaf buffer among them on every configuration.

Targets of release 1.4
~~~~~~~~~~~~~~~~~~~~~~

All figures are from run r31. Timing is the sign-off's; insertion, skew, port registers'
means and clock slew are the own clock check's, on the flow's extraction.

=====================================  ===============  ===================  ===================  ===================  ===================  ===================
target                                 limit            ``pau``              ``pau_compact``      ``pau_eco``          ``pau_compact_eco``  ``pau_fast``
=====================================  ===============  ===================  ===================  ===================  ===================  ===================
core / control clock                                    1.0 GHz / 500 MHz    1.0 GHz / 500 MHz    1.0 GHz / 500 MHz    1.0 GHz / 500 MHz    1.1 GHz / 550 MHz
core clock, setup at SS with 5% OCV    0 ps             +41.5 ps             +52.7 ps             +41.5 ps             +52.9 ps             +33.5 ps
control clock, setup at SS             0 ps             +618.4 ps            +597.0 ps            +618.4 ps            +597.0 ps            +522.9 ps
hold at FF, func / shift               0 ps (10 ps)     +12.4 / +12.4 ps     +13.1 / +13.1 ps     +12.4 / +12.4 ps     +13.1 / +13.1 ps     +13.2 / +13.2 ps
reset pin to gated port, least slack   1 clock period   no gates             no gates             +680.3 ps            +751.7 ps            +638.5 ps
timed simulation, slowest fall SS/FF   1 clock period   no gates             no gates             305 / 182 ps         236 / 141 ps         258 / 136 ps
core insertion delay, SS / FF          350 ps           310.1 / 187.8 ps     302.0 / 182.5 ps     310.1 / 187.8 ps     302.0 / 182.5 ps     305.0 / 185.0 ps
skew, SS / FF                          80 ps            64.1 / 43.5 ps       66.1 / 44.5 ps       64.1 / 43.5 ps       66.1 / 44.5 ps       63.3 / 37.9 ps
core port registers' mean, SS / FF     release +-10 ps  281.5 / 166.3 ps     not judged           not judged           not judged           278.8 / 167.9 ps
control port registers' mean, SS / FF  release +-10 ps  284.1 / 163.9 ps     not judged           not judged           not judged           291.9 / 164.7 ps
clock slew, worst tree pin SS / FF     80 ps            70.2 / 64.9 ps       71.8 / 60.7 ps       70.2 / 64.9 ps       71.8 / 60.7 ps       79.2 / 71.3 ps
clock port nets at SS, core / control  80 ps            79.9 / 73.4 ps       68.2 / 68.2 ps       79.9 / 73.4 ps       68.2 / 68.2 ps       79.2 / 78.3 ps
data transition, worst pin at SS       160 ps           130.1 ps             131.1 ps             132.4 ps             131.1 ps             122.2 ps
static IR drop, VDD / VSS              3%               2.28% / 1.79%        2.06% / 2.21%        2.28% / 1.79%        2.06% / 2.21%        2.11% / 1.97%
power on the workload at SS            none             92.3 mW              92.2 mW              92.3 mW              92.2 mW              101.6 mW
SLVT share of cells                    28% (grade 8%)   2.10%                2.10%                2.10%                2.10%                3.62%
die area (um2)                         per outline      40,764.7             31,408.0             40,764.7             31,408.0             40,764.7
placed cells                           about 50,000     40,845               42,276               40,862               42,292               42,066
DRC markers, LVS                       0, clean         0, clean             0, clean             0, clean             0, clean             0, clean
frame time at 2560x1440                4.166 ms         1.97 ms              1.97 ms              1.97 ms              1.97 ms              1.787 ms
whole sign-off in the release run      SIGNOFF PASS     PASS (r31)           PASS (r31)           PASS (r31)           PASS (r31)           PASS (r31)
release bars (``--release``)           pass             PASS (r31)           PASS (r31)           PASS (r31)           PASS (r31)           PASS (r31)
=====================================  ===============  ===================  ===================  ===================  ===================  ===================

Open and weak points
--------------------

These hold for release 1.6.

* Reset ECO: the chains' step of 60 um and their ``BUFx4`` are the script's settings,
  chosen from the kit's wire and buffer figures and judged on the two ECO layouts
  (up to 38.8 ps at a gate's reset pin, r35), not derived from the limit for any layout.
  The ECO prints the transition at each gate's reset pin and its count of slew misses
  and does not stop on a miss; the sign-off's electrical check is what judges them.
* Frame numbers: a reference whose number bytes arrive damaged on ``ref_`` is dropped
  as a stale frame, and the block waits for it until a core reset, as for any reference
  that never comes; on release 1.5 a tag error on those beats broke the reference. A
  stale frame is taken only with the requested 32-bit number, 2^32 or more starts of
  frame back.
* The locked top-level bench and the locked full-frame bench expect the tag on every
  ``dec_`` beat. The tests patch and ``tests/frame.patch`` change that one check for the
  three number fields of each frame, so only the patched copies pass until the locked
  benches check the same (the testbench notes, Frame number fields).
* The sign-off's bench runs start from zeros, so bits 31:16 of every frame number are 0
  there, and a decimator that swapped its upper number bytes would pass them; only the
  random-start runs of the new tests (two Verilator seeds and one two-state start, r36)
  put those bytes to other values. stale_upper's stale frames are copies that the
  bench's agent makes, since no run can reach a frame 65,536 starts back, and stale_lap
  advances the tag with 255 one-beat frames instead of 256 core resets.
* The twelve bench runs take 35.0 to 41.9 s together in the sign-off runs of r36, about
  the sign-off's 40 s guide: stale_many runs 2.9 million cycles, and the gate-level and
  mutant checks take long for it.
* The frame number counter has no reset. In the four-state timed simulations its 32
  flops load 0 during the power-up reset (the bench's timed patch forces their D pins by
  their netlist names); a netlist with other names would leave every number unknown and
  fail the runs. The full-frame bench starts every register at 0 for the same reason.
* Every figure that involves the memories rests on their typical-only timing view,
  derated by 10%, and is an estimate: every path into or out of them, their power, the
  IR drop and the block's Liberty models wherever an arc passes a macro.
* The SS and FF parasitics come from the kit's one set of extraction rules.
* The bump positions that feed the IR-drop analysis are our assumption (integration
  notes, Power and IR drop). The feed points are written from that rule by
  ``scripts/bump_sources.py``.
* Three mutants of the 'all' draw survive (27 of 30 caught, the bar is 26) and two of
  the control draw (18 of 20). None can be caught at the ports (r07): four change no
  output at all, and one changes ``dec_tdata`` only while ``dec_tvalid`` is low. Their
  equivalence is argued from the RTL and seen in the twelve runs, not proved. A
  different draw could fall below the bar.
* At the top level the 10-cycle bound is confirmed by the search control's assertion,
  which the sign-off's bench evaluates (r08). In the four-state simulator a failed
  assertion shows in the exit status and error lines, while the bench still prints
  ``BENCH PASS``.
* The bench's block-rate check (block records of a frame exactly 544 cycles apart) runs
  only where no input waits. The stalls, resets, rec_stall, commit_sof and cut_pix runs
  are not checked for rate.
* The full-frame rate (r09, r34) is an RTL simulation with a reference that has no memory
  latency, one picture and one configuration. Stalled outputs and a late reference were
  not measured at full size.
* The search unit bench runs in the four-state simulator from make (and in CI), not in
  the sign-off command's bench list, because its build for the sign-off's simulator
  needed over 27 GB of memory.
* The flow's own extraction reads the input-port hold paths about 4 ps below the
  sign-off's, so ``make report-hold`` shows two ends at +9.6 and +9.8 ps that the
  sign-off reads at +13.3 ps or more (r11).
* Compact derivative: its ECO round keeps 13 ps of hold margin because sign-off read one
  memory pin 2.3 ps below the flow's own extraction on the first compact layout (r13).
  The spread was measured on that layout alone; the release outline keeps 12 ps.
* Hold at FF is +10.5 ps on ``pau`` and ``pau_eco`` in release 1.6 (r36), 0.5 ps above
  the chip's 10 ps (+12.3 ps in release 1.5), and +13.3 ps on the compact layouts
  (+12.7 ps in release 1.5, +13.1 ps in release 1.4 and +11.2 ps in releases 1.1 to
  1.3.1).
* The placed count is 42,427 on ``pau`` (r36; 40,845 in release 1.4) against the
  planned 50,000. The plan's rule picked the
  largest allowed lane count (20); no logic was added to reach a size.
* Reset ECO: the crossing check does not judge the reset pins' path to the output
  gates, which is no crossing into a register. Only the own fan-out check and the pins'
  bounds in the constraints cover it.
* Reset ECO: the sign-off's bench checks the outputs 10 ps after a pin moves, which holds
  only in simulation without delays. Since release 1.3.1 the own checks also run the
  reset_ports test with delays from the sign-off's parasitics on the three layouts with
  the ECO's RTL, at the bound of one domain period (r28: slowest fall 336 ps at SS and
  213 ps at FF, ``dec_tvalid`` on ``pau_eco``; on the release 1.6 layouts, r36: 409 ps
  at SS and 220 ps at FF on ``pau_fast``, and 357 and 192 ps on ``pau_eco``).
  Each run has one seed a corner, times
  the memories only at their pins from their typical view, reads the ports 625 ps after
  each edge (after the latest output at SS, 572 ps on ``pau_fast`` in r28), and measures the
  falls in steps of 1 ps. The pins move only at falling core edges, and the test always
  drops them in the second half of a control cycle.
* Timed simulation: the bound check at a pin's fall in traffic is shown failing only on
  the ECO layouts' netlists (a core gate moved to the control reset, r28), because that
  known-bad input edits the ECO script's gate by name. On ``pau_fast`` its known-bad
  inputs are caught by the same bound at power-up. The SDF writer applies no derate,
  while the sign-off's timing adds 5%.
* Reset ECO: the sign-off allows twelve bench runs, so the reset_ports and tag_cut tests
  run inside the resets run (``+test=resets,reset_ports,tag_cut``) with one seed there;
  seeds 1 to 30 of reset_ports were run in the simulators outside the sign-off. A fault
  that fails the resets or reset_ports test first ends the run before tag_cut is reached,
  so tag_cut alone judges only faults that pass the two before it. The four-state reset check on the
  netlists cannot tell which pin a gate takes, since both pins are low together at
  power-up; the fan-out check and the gate-level runs of the bench cover that.
* Reset ECO: the reset_ports test clears the memory agent's stored frames at each core
  reset, so dropping a stale frame by its number stays covered by the resets test alone.
* Frame numbers: a start of frame cut by a core reset before the decimator takes it gets
  no number (specification, Frame numbers and the reference-present rule). Only the tag_cut test
  of the ECO configurations checks it, since the released bench files are locked; it
  needs the geometry case's frame 1 to have at least three beats a quarter line to hold
  the decimator, and fails with its own message if a regenerated case has fewer.
* Speed grade: the flow's margins rest on the spread between its extraction and the
  sign-off's as measured on the grade's own layouts (2.6 ps in general, 5.5 ps at a
  memory input, r20 and r23). The ECO round keeps 13 and 16 ps, and sign-off reads
  +12.7 ps of hold at FF (r36).
* Speed grade: the clock balance is held by sizing one buffer at the core root to a
  mean taken with both corners loaded, against the same figure on the routed release
  layout; the own check then judges each corner alone. The control tree follows the
  core by the release's matching step and its root buffers are sized together. In
  release 1.5 (r34) the core mean at SS is 6.9 ps and the control mean 5.1 ps after
  release 1.0's, and ``pau`` takes the same balance (1.4 and 1.4 ps after). In release
  1.6 (r36) the grade's core mean at SS is 286.5 ps and ``pau``'s 280.4 ps, against
  281.5 ps in release 1.0.
* Speed grade: the decimated output gate and its enable logic are placed at the
  ``dec_tready`` buffer, but in the final layout the gate stands 58 um below it. The tree
  builder moves it there, and holding it would make the core tree about 24 ps later
  (run r27, after release 1.3). The 12 ps buffer ahead of the gate is the grade's only
  useful skew (24.1 ps of the 45.5 ps that the clocks check allows, at SS).
* Speed grade: the clock tree step's hold repair, on placement estimates, still puts a
  ``BUFx2`` on the ``ref_tvalid`` enable and ``HB1xp67`` cells on some ring D pins.
  ``ref_`` has +43.5 ps of setup at SS (r36), so they were left.
* Speed grade: the setup report by path class (``make report-classes``) reads the
  flow's extraction, up to 8 ps off the sign-off's on the ``dec_tready`` path (r22).
* Reset fan-out check: until release 1.3 it counted the ECO's gates by name and printed
  "through 0 gates" on ``pau_fast``. Since release 1.3.1 it finds them by connectivity
  and the cells' functions (4 and 5 on ``pau_fast``) and fails a port reached from a
  register with no gate of its pin. It does not check the level a gate holds its port
  at, which the four-state reset check on the netlists covers, and its branch for a
  port reached from a memory has not been seen to fail.
* The full-frame RTL rate ran again on release 1.6's RTL (r36: 2,036,879 cycles, 2.04 ms
  at 2560x1440 at 1.0 GHz), not at 1.1 GHz; the frame time at 1.1 GHz is the workload's cycles a block
  at 909 ps, which the cycle count does not depend on.
* Transition limits: the clock port nets read up to 79.3 ps at SS on the release 1.6
  layouts (``clk_core`` of ``pau`` and ``pau_eco``, r36) against 80 ps, on the flow's
  extraction (74.0 ps in release 1.5, r34; 79.9 ps on ``pau`` in release 1.4, r31).
* Transition limits: the flow repairs data nets to 25% under the limit because one net
  of ``pau_compact``'s first repaired layout read 1.32 times the flow's capacitance in
  the sign-off's extraction (the median net 0.92). The spread was measured on that
  layout; a larger one elsewhere would show only in the sign-off. Data pins are judged
  only by the sign-off's electrical check, not by an own check.
* Transition limits: the derivation takes a disturbance of a tenth of the supply as its
  allowance for coupling and supply noise; there is no crosstalk or dynamic noise
  analysis behind it. The tables were read for the LVT flops and clock gate; the SLVT
  cells (2.1% of cells, 3.6% on ``pau_fast``) were not tabulated.
* Transition limits: the own clock check's port net branch was seen failing on the
  release 1.3.1 ``pau_compact`` database outside the build (r30); its known-bad input in
  the own checks' faults exercises the tree branch only.
* Compact derivative: the port buffer at ``clk_core`` made the core tree about 20 ps
  later than the control tree (66.1 ps between the clocks at SS against 80 ps, r31).
* Hand-off: the manifest row of each mode's constraints still names only the mode's
  file as read and written whole; the written file also carries the transition limits
  of ``constraints/pau_transition.sdc`` (r31).
