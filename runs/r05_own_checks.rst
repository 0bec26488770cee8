r05: the project's own checks on the signed-off layout
======================================================

The own checks (``make own-checks``) ran on the r04 outputs: the routed database
``build/10_eco.odb``, the final netlist and the SS and FF parasitics. They cover what the
sign-off command does not measure. All passed, and each was seen to fail on its known-bad
input (``make own-checks-faults``). The run took 17 s.

Scan shift
----------

A pattern of 1,453 bits was shifted through all eight chains of the final netlist, with
``scan_en`` high and both clocks at the shift period. Every chain gave it back unchanged
after exactly its stitched length::

    SCAN chain 0: 1196 cycles, stitched 1196, 1453 bits checked, first known output at cycle 1196
    SCAN chain 3: 1197 cycles, stitched 1197, 1453 bits checked, first known output at cycle 1197
    SCAN chain 7: 581 cycles, stitched 581, 1453 bits checked, first known output at cycle 581
    SCAN SHIFT PASSED: 8 chains, 2714 shift cycles

Four-state check after reset
----------------------------

::

    RESET X PASSED: 16 control outputs known for 400 core cycles after both resets

Clock insertion and skew
------------------------

Arrivals at the register and memory clock pins, from the clock ports, without derates.
The limits are 350 ps (core) and 420 ps (control) of insertion and 80 ps of skew within
each clock and between them.

=========  ======  ===================  ==========  ===================  ==========
clock      sinks   SS earliest-latest   SS skew     FF earliest-latest   FF skew
=========  ======  ===================  ==========  ===================  ==========
clk_core   8,385   246.6 - 310.9 ps     64.4 ps     144.9 - 188.3 ps     43.4 ps
clk_ctrl   581     273.1 - 294.8 ps     21.7 ps     156.2 - 167.5 ps     11.3 ps
between    8,966   246.6 - 310.9 ps     64.4 ps     144.9 - 188.3 ps     43.4 ps
=========  ======  ===================  ==========  ===================  ==========

The memories' clock pins arrive first (246.6 to 283.4 ps at SS) and set the earliest
figure. With the 5% late derate the latest core sink reads 326.5 ps, still under 350 ps.

Utilization and SLVT
--------------------

::

    AREA standard cells                  38018       6243.0
    AREA starting utilization 45.9% (target 46.0%), final 49.1%, cells over the free core 23.9%
    AREA SLVT 1.46% of cells (limit 28%), 1.09% of cell area

Window network and compare tree
-------------------------------

The worst twenty setup paths at SS that start or end at a register of
``u_search.u_window`` or ``u_search.u_cmp_tree``, with extracted parasitics and
propagated clocks, as written by ``make report-window-paths``
(``scripts/report_window_paths.tcl``). Wire delay is the net delay from driver pin to
load pin; the extra cell delay that a wire's load causes stays in the cell figure. All
twenty end in the compare tree, and no window path is among them::

    PATHS worst 20 setup paths that start or end at u_search.u_window.* or u_search.u_cmp_tree.*, SS, func
    PATHS parasitics extracted, pau_ss.spef, clocks propagated, design build/10_eco.odb
    PATHS delays in ps from the launch clock pin, with the 5% derates of the constraints
    PATHS rank   slack    data    cell    wire  wire%  cells  startpoint -> endpoint
    PATHS    1   136.2   783.8   773.7    10.1   1.3%     19  u_search.u_search_ctl.pass_mask[18]$_DFFE_PP_/QN -> u_search.u_cmp_tree.group_sad_q[56]$_DFFE_PP_/D
    PATHS    2   137.5   797.1   790.5     6.6   0.8%     19  u_search.u_cmp_tree.group_sad_q[29]$_DFFE_PP_/QN -> u_search.u_cmp_tree.pass_sad_q[1]$_DFFE_PP_/D
    PATHS    3   137.6   797.7   791.2     6.5   0.8%     19  u_search.u_cmp_tree.group_sad_q[29]$_DFFE_PP_/QN -> u_search.u_cmp_tree.pass_sad_q[2]$_DFFE_PP_/D
    PATHS    4   140.7   787.6   776.4    11.2   1.4%     16  u_search.u_cmp_tree.group_sad_q[1]$_DFFE_PP_/QN -> u_search.u_cmp_tree.pass_sad_q[10]$_DFFE_PP_/D
    PATHS    5   142.2   791.4   785.3     6.1   0.8%     19  u_search.u_cmp_tree.group_sad_q[29]$_DFFE_PP_/QN -> u_search.u_cmp_tree.pass_lane_q[1]$_DFFE_PP_/D
    PATHS    6   146.7   780.0   772.7     7.3   0.9%     16  u_search.u_cmp_tree.group_sad_q[29]$_DFFE_PP_/QN -> u_search.u_cmp_tree.pass_sad_q[9]$_DFFE_PP_/D
    PATHS    7   147.4   780.3   772.6     7.6   1.0%     16  u_search.u_cmp_tree.group_sad_q[29]$_DFFE_PP_/QN -> u_search.u_cmp_tree.pass_sad_q[8]$_DFFE_PP_/D
    PATHS    8   147.8   789.4   784.8     4.6   0.6%     17  u_search.u_search_ctl.pass_mask[1]$_DFFE_PP_/QN -> u_search.u_cmp_tree.group_sad_q[12]$_DFFE_PP_/D
    PATHS    9   148.4   777.9   771.8     6.1   0.8%     16  u_search.u_cmp_tree.group_sad_q[29]$_DFFE_PP_/QN -> u_search.u_cmp_tree.pass_sad_q[12]$_DFFE_PP_/D
    PATHS   10   148.7   778.9   771.4     7.5   1.0%     16  u_search.u_cmp_tree.group_sad_q[29]$_DFFE_PP_/QN -> u_search.u_cmp_tree.pass_sad_q[7]$_DFFE_PP_/D
    PATHS   11   150.3   770.7   764.1     6.5   0.8%     17  u_search.u_search_ctl.pass_mask[13]$_DFFE_PP_/QN -> u_search.u_cmp_tree.group_sad_q[43]$_DFFE_PP_/D
    PATHS   12   152.0   800.6   796.1     4.4   0.6%     17  u_search.u_search_ctl.pass_mask[1]$_DFFE_PP_/QN -> u_search.u_cmp_tree.group_sad_q[6]$_DFFE_PP_/D
    PATHS   13   154.1   767.5   761.1     6.4   0.8%     17  u_search.u_search_ctl.pass_mask[13]$_DFFE_PP_/QN -> u_search.u_cmp_tree.group_sad_q[46]$_DFFE_PP_/D
    PATHS   14   155.1   766.5   759.9     6.6   0.9%     17  u_search.u_search_ctl.pass_mask[13]$_DFFE_PP_/QN -> u_search.u_cmp_tree.group_sad_q[44]$_DFFE_PP_/D
    PATHS   15   155.5   788.1   777.9    10.3   1.3%     17  u_search.u_search_ctl.pass_mask[1]$_DFFE_PP_/QN -> u_search.u_cmp_tree.group_pick_q[0]$_DFFE_PP_/D
    PATHS   16   156.9   765.5   759.2     6.4   0.8%     17  u_search.u_search_ctl.pass_mask[13]$_DFFE_PP_/QN -> u_search.u_cmp_tree.group_sad_q[50]$_DFFE_PP_/D
    PATHS   17   157.5   764.0   757.6     6.4   0.8%     17  u_search.u_search_ctl.pass_mask[13]$_DFFE_PP_/QN -> u_search.u_cmp_tree.group_sad_q[45]$_DFFE_PP_/D
    PATHS   18   158.8   778.5   773.9     4.6   0.6%     17  u_search.u_search_ctl.pass_mask[0]$_DFFE_PP_/QN -> u_search.u_cmp_tree.group_sad_q[4]$_DFFE_PP_/D
    PATHS   19   159.3   778.2   774.0     4.2   0.5%     17  u_search.u_search_ctl.pass_mask[0]$_DFFE_PP_/QN -> u_search.u_cmp_tree.group_sad_q[8]$_DFFE_PP_/D
    PATHS   20   159.8   783.4   776.8     6.5   0.8%     16  u_search.u_search_ctl.pass_mask[1]$_DFFE_PP_/QN -> u_search.u_cmp_tree.group_pick_q[1]$_DFFE_PP_/D

Not checked here: the memories' internal timing, which rests on their typical-only view.
