r02: clock trees, routing and the first sign-off timing
=========================================================

This run takes the 20-lane placement (33,392 cells) through the clock trees, hold repair
at SS and FF, global and detailed routing and one ECO round to a GDS, and checks slack,
clocks and port electrical rules with sign-off.

Clock trees
-----------

A trial with the stock tree builder had hung the memories on an early branch of their
own (137 ps against 334 ps at the registers) and needed 5,761 hold buffers. The tree
stage now works from the floorplan:

* The 53 clock gates move to the middle of the registers they clock before the tree is
  built. Timing-driven placement had left some of them 100 to 120 um away, beside their
  enable logic (``u_decim.g_table[*]``, ``u_pix_in.u_snap_gate``, ``u_activity.u_cg_head``).
* The eleven memory clock pins leave ``clk_core`` before the tree. Afterwards each memory
  is fed from the ungated register tree by a short branch of its own (two to four
  BUFx12f), starting at the level whose arrival plus the branch comes nearest the
  registers' mean.
* Trunk nets (clock nets that reach no register) are routed on M6 and M7, and clock wires
  are estimated with M5's resistance.
* The control registers sit beside the clock pins, so their tree came out 71 ps earlier
  than the core tree (241 against 312 ps mean at SS). Three BUFx4 at its root bring the
  control mean to 316 ps.

The first attempts, all at SS with placement estimates:

==================================  =============  ==============  ============  ========
attempt                             memories (ps)  hold cells      hold margin   cells
==================================  =============  ==============  ============  ========
memory pins on the nearest leaf     336 to 372     7,350 (capped)  10 ps         41,569
branches, control root delayed      309 to 324     6,537           10 ps         40,240
hold margin 4 ps                    262 to 308     5,508           4 ps          39,267
delay cells (HB1 to HB4) for hold   262 to 308     4,182           4 ps          37,941
==================================  =============  ==============  ============  ========

Hanging a memory on the nearest leaf net was late because the cur_buf memories have no
ungated leaf within 100 um and their clock pins sit at the north end of the 84 um tall
macros. Most hold endpoints are scan shift paths (QN to SI of the next register, 2,489
within 10 ps at FF) and configuration to core paths, which carry the 40 ps hold
uncertainty between the clocks (221 ends). A 10 ps margin padded every scan path, so the
margin came down to 4 ps, and the kit's delay cells, which the dont-use list had barred
with the other weak cells, replaced buffer chains.

Routing
-------

Global routing ended without overflow (984 tracks of overflow on the first routes, the
tightest gcell at 103% beside ``u_cur_buf.g_mem[1]``), with no layer adjustment. The
router ended with no violations. The ECO round found 8 ends missing hold by up to 2.4 ps
at FF on the extracted wires and added 25 delay cells.

Sign-off
--------

``signoff run signoff/pau.toml --only slack,electrical,clocks``::

    FAIL  electrical   12 of 13 items passed, 132 s
            fail port_buffers: 152 ports meet logic with no buffer or pad between: cfg_araddr[10], ...
    PASS  slack        36 of 36 items passed, 132 s
    PASS  clocks       16 of 16 items passed, 417 s
    figures: period_ns=1 setup_slack_ns=0.057033 hold_slack_ns=0.001237

========================================  =========
figure                                    r02
========================================  =========
setup slack, func SS                      +57.0 ps
hold slack, func FF                       +1.2 ps
mean clock arrival SS, core / control     284 / 286 ps
mean clock arrival FF, core / control     168 / 164 ps
clock skew (sign-off)                     27 ps
port skew (sign-off)                      13.6 ps
clock slew                                30 ps
placed cells                              37,966
========================================  =========

The port check failed because synthesis leaves inputs such as ``cfg_araddr`` and
``pix_tdata`` wired straight to logic. Run r03 adds the port buffers.
