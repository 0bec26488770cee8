r12: release 1.0 from a clean checkout
======================================

The release run cloned commit f45ac79 into an empty folder, with ``build/`` a link to an
empty cache folder, and ran::

    make signoff SIGNOFF_ARGS=--record
    signoff run signoff/pau.toml --release -j 8 --out build/signoff/release
    make own-checks-faults handoff-faults

The first command rebuilt synthesis, the floorplan, scan, placement, the clock trees,
routing, the ECO round, the final views, the GDS and the hand-off folder with the flow's
default pinning (six threads on six cores), then ran the whole sign-off and the project's
own checks. It took 17 minutes. The layout is that of run r11: the routed database has
the same hash (``b701286783b185f9``), and every file of the hand-off folder but the GDS,
whose header holds the time it was written, has the hash that r10 listed.

::

    PASS  goals        3 of 3 items passed
    PASS  faults       3 of 3 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pau: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, record
    SCAN SHIFT PASSED: 8 chains, 2714 shift cycles
    RESET X PASSED: 16 control outputs known for 400 core cycles after both resets
    CHECK PASSED: clock insertion and skew at SS
    CHECK PASSED: clock insertion and skew at FF
    CHECK PASSED: utilization and SLVT share
    HOLD FF func: worst 9.6 ps, 2 ends under 10.0 ps

The lock check had nothing to compare in the clone, which lies outside the project's
workspace; it passes in the working tree (``signoff lock``). The record check wrote
``runs/signoff.csv``, which is committed from this run, and the release run compared
against it.

The release run read the same build and judged every check again with the release bars,
in 17 minutes::

    PASS  record       17 of 17 items passed
    SIGNOFF PASS pau: 29 passed; not applicable: lock, frozen, antenna, rebuilt, levels

Its report gives the verdict PASS with the release flag set and no check left out. The
fault targets then showed every own check and hand-off report failing on its known-bad
input (eight of eight).

Figures
-------

The timing figures equal those of r11 in every mode, corner, clock group and interface
(``python3 scripts/signoff_figures.py`` on both runs).

==========================================  ==========================
figure                                      r12
==========================================  ==========================
setup at SS, ``clk_core`` / ``clk_ctrl``    +40.0 / +618.4 ps
hold at FF / TT / SS, func and shift        +12.3 / +20.1 / +30.6 ps
scan shift setup at SS, core / control      +9,040.0 / +8,697.0 ps
clock insertion SS, core / control          310.1 / 295.2 ps
clock insertion FF, core / control          187.8 / 167.9 ps
skew SS / FF                                64.1 / 43.5 ps
static drop VDD / VSS                       2.28% / 1.79%
power on the workload                       92.21 mW, 78.98 in the macros
DRC markers, LVS                            0, clean
placed cells, cell area                     39,503, 6,346.3 um2
SLVT share                                  1.40% of cells
coverage, lines / branches                  99.4% / 98.3%
mutants, all / control                      27 of 30 / 18 of 20
faults                                      3 of 3 caught by the bench
worst window / compare-tree path at SS      +123.4 ps, 12.2 of 804.8 ps in wires
worst ring-route path at SS                 +176.6 ps, into the lanes
==========================================  ==========================

An earlier attempt
------------------

The first release attempt, on commit 9fbfd2e, failed the gate-level check: seven runs of
the final netlist from the random power-up of seed 3 stopped on the bench's block-rate
check, with "block record 0 of its frame came 1848 cycles after the one before it". The
reset synchronizer delays the assertion too, so in the first cycles of reset the netlist
put out a record of random contents, and the bench took it as the start of its rate
count. The bench now takes nothing from the streams until the core reset is out and
starts the count afresh with each case (commit f45ac79). The bench, gate-level, fault,
mutant and coverage checks passed on that bench before this run, with unchanged figures,
and the integration notes now say that outputs keep their values for up to three edges
after a reset pin falls.
