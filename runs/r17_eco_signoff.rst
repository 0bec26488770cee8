r17: whole sign-off of both ECO layouts
=======================================

``make CONFIG=pau_eco signoff-one SIGNOFF_ARGS=--record``, then the same for
``pau_compact_eco``, in the working tree of commit 5e99037 (the test patch in place), on
the ECO layouts of r16, which the ECO stage did not remake. The routed databases have the
hashes ``0780c77c3b788644`` (``pau_eco``) and ``6885d5933ab89e3d`` (``pau_compact_eco``).
The run recorded the ECO rows of ``runs/signoff.csv``. ``make own-checks-faults-one`` ran
for each after.

Sign-off
--------

Both end open on the one item that the pending list holds::

    OPEN  crossings    3 of 4 items passed
          fail other/rst_core_n: ... matches no crossing that an earlier entry has not taken
          [open: tool: the crossing check finds crossings only into registers, ...]
    PASS  frozen       5 of 5 items passed
    PASS  goals        7 of 7 items passed
    PASS  faults       4 of 4 items passed
    SIGNOFF OPEN pau_eco (not signed off): 29 passed; open: crossings; not applicable: antenna, rebuilt, levels, record

``pau_compact_eco`` gave the same lines with ``goals 6 of 6``. Every other check passed in
both, the bench with the new test in the resets run. The released RTL, planted as a
fault, failed the bench (``BENCH FAIL: rst_core_n fell and pix_tready did not fall with
it``, cycle 4541 of the resets run), and the design review's three faults, remade into
the patched copy, failed it as in the releases.

=========================================  =====================  =====================
figure                                     ``pau_eco``            ``pau_compact_eco``
=========================================  =====================  =====================
cells added / moved / removed / resized    17 / 0 / 0 / 0         18 / 0 / 0 / 0
nets rerouted                              29                     28
setup at SS, ``clk_core``                  +41.3 ps               +55.8 ps
setup at SS, ``clk_ctrl``                  +618.4 ps              +618.4 ps
hold at FF / TT / SS                       +12.3 / +19.8 / +31.5  +11.2 / +20.0 / +30.7
reset pin to port, least slack at SS       +621.6 ps              +651.2 ps
scan shift setup at SS, core / control     +9,041.3 / +8,693.5    +9,055.8 / +8,637.9
static IR drop, VDD / VSS                  2.28% / 1.79%          2.06% / 2.21%
power on the workload at SS                92.2 mW                92.1 mW
coverage, lines / branches                 99.4% / 98.3%          99.4% / 98.3%
mutants, all / control                     27 of 30 / 18 of 20    27 of 30 / 18 of 20
DRC / LVS                                  0 / clean              0 / clean
=========================================  =====================  =====================

The mutants that survive are the five of the release draws (r07). One mutant of the 'all'
draw fell in the gates (``pau.sv:112``, ``cfg_arready`` stuck at 0) and the rec_stall run
caught it.

Own checks
----------

The first pass stopped at the area check on both: it reads the floorplan's record of the
synthesized area from the build folder, and the ECO build had none. The ECO stage now
copies the release build's record, and the own checks passed on both layouts:

::

    SCAN SHIFT PASSED: 8 chains, 2714 shift cycles
    RESET gates: 10 ready and valid outputs 0 in 40 samples with the clocks stopped and 16 core cycles in reset
    RESET X PASSED: 15 control outputs known for 400 core cycles after both resets      (RTL and final netlist)
    RESET rst_core_n: 1 registers ({u_rst_core.stage1$_DFF_P_}), 4 ports through 4 gates, 15 nets
    RESET rst_ctrl_n: 2 registers ({u_rst_ctrl.stage1$_DFF_P_} {u_rst_tag.stage1$_DFF_P_}), 6 ports through 6 gates, 16 nets
    CHECK PASSED: utilization and SLVT share                 (SLVT 1.41% and 0.96% of cells)

Clock insertion at SS is 310.1 / 295.2 ps (core / control) on ``pau_eco`` and 281.5 /
256.3 ps on ``pau_compact_eco``, skew 64.1 and 62.8 ps; at FF 187.8 / 167.9 and 170.0 /
149.8 ps. The hold report at FF reads two ends at +9.6 ps on ``pau_eco`` with the flow's
extraction, the input-port ends that sign-off reads at +13.1 ps or more, as for release
1.0 (r11). All nine known-bad inputs of each ECO configuration failed their checks,
among them the release netlist in the four-state reset check (ten outputs unknown with
the clocks stopped), the record valid's gate moved to the control reset in the fan-out
check, and the release database in the falls report (no path from a pin to a port).

The falls on the sign-off's extraction (``eco/report_reset_falls.tcl`` on this run's
SS and FF parasitics) are in the integration notes; the longest is 378.4 ps at SS, to
``dec_tvalid`` on ``pau_eco``, against the bound of 1000 ps.

Not run here: ``--release``, which the open crossing item fails by its definition, and
gate-level simulation with delays, so the 10 ps sample of the bench's pin checks holds
only without them.
