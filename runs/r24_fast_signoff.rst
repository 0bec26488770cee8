r24: whole sign-off of the speed grade
======================================

``make CONFIG=pau_fast signoff-one SIGNOFF_ARGS=--record`` in the working tree of commit
387dd18, then ``make CONFIG=pau_fast own-checks-faults-one handoff-faults``. The layout is
that of r22 (d) with r23's clock balance, routed database ``f2181521518d2d7d``. The run
recorded the ``pau_fast`` rows of ``runs/signoff.csv``.

Sign-off
--------

::

    PASS  frozen       3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  goals        3 of 3 items passed
    PASS  faults       5 of 5 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pau_fast: 30 passed; not applicable: antenna, rebuilt, levels, record

=========================================  ========================================
figure                                     ``pau_fast``
=========================================  ========================================
setup at SS, ``clk_core`` (909 ps)         +33.4 ps, ``u_activity`` internal
setup at SS, ``clk_ctrl`` (1,818 ps)       +522.9 ps
hold at FF / TT / SS                       +13.2 / +20.6 / +32.2 ps
port registers' offset from the mean, SS   24.1 ps (limit 45.5), ``dec_tdata[100]``
``ref_`` inputs, setup SS / hold FF        +41.7 / +13.8 ps
``dec_`` inputs, setup SS / hold FF        +39.5 / +32.4 ps
``pix_`` inputs, setup SS / hold FF        +39.5 / +19.1 ps
scan shift setup at SS, core / control     +9,124.4 / +8,704.9 ps
reset pin to port, least slack at SS       +585.9 ps (``dec_tvalid``, bound 1,459)
static IR drop, VDD / VSS                  2.17% / 1.97%
power on the workload at SS                101.5 mW
frame time from the workload               1.787 ms (546 cycles at 909 ps)
coverage, lines / branches                 99.35% / 98.30%
mutants, all / control                     27 of 30 / 18 of 20
=========================================  ========================================

The released RTL failed the bench as a fault (``rst_core_n fell and pix_tready did not
fall with it``), and the design review's four faults failed it as on the ECO layouts.

Own checks
----------

Every own check passed. The clock check, with release 1.0's means from r20::

    CLOCK clk_core  port registers   534   283.3   281.5   10.0 PASS     (SS)
    CLOCK clk_ctrl  port registers    95   291.9   284.1   10.0 PASS     (SS)
    CLOCK clk_core  port registers   534   168.5   166.3   10.0 PASS     (FF)
    CLOCK clk_ctrl  port registers    95   164.7   163.9   10.0 PASS     (FF)
    CLOCK clk_core  judged  8385  246.8  309.0  62.2  350  80 PASS     (SS)
    CLOCK clk_core  judged  8385  147.9  185.4  37.5  350  80 PASS     (FF)

The area check read 1,234 SLVT cells of 40,687 (3.03%, against the grade's budget of 8%),
starting utilization 45.9% and 49.6% at the end. The scan shift passed all eight chains,
the four-state reset check passed on the RTL and on the final netlist, and the reset
fan-out check found each pin reaching its synchronizers and its four or six ports. The
worst window and compare-tree path had +56.1 ps (2.3 of 739.4 ps in wires). Hold at FF,
the project's report: worst 13.8 ps, no end under 10 ps. Leakage at SS, the new hand-off
report::

    LVT           39453       422.07    23.7%          10.70
    SLVT           1234        70.23     3.9%          56.91
    memories         10      1289.00    72.4%      128900.01

Known-bad inputs
----------------

All 13 were caught. The reset fan-out check's fault of the ECO layouts moves the ECO's own
gate (``eco_gate_rec_tvalid``), which this layout does not have, so the first run failed
on the missing cell rather than on the fault; the grade now uses
``tests/cases/faults/reset_gate_swap_synthesized.tcl``, which finds the synthesized gate
between ``rst_core_n`` and ``rec_tvalid`` and gives it the control reset. With that fault,
and with the clock balance fault (a reference 15 ps late) and the reset falls fault, which
that stop had skipped, every one failed as it must.

Not run here: ``signoff run --release`` and a clean rebuild (r25).
