r23: clock balance and hold at the memories
============================================

The chip balances the partners' clocks to release 1.0's mean clock arrival at the port
registers (r20: 281.5 ps at SS, 166.3 ps at FF for ``clk_core``), so the grade must stay
within 10 ps of it at both corners (design review, case G2). The release's tree settings
gave these means on successive layouts of the grade, measured by ``make check-clock``:

======================================  ==========  ==========
layout                                  core, SS    control, SS
======================================  ==========  ==========
r22 (a), trial                          -0.9        -0.8
r22 (b), gate delay ``BUFx4``           +15.1       0.0
after r21 attempt 2 and (c), first try  -11.7       -17.0
======================================  ==========  ==========

The tree moves by 10 to 15 ps either way with the placement, so the flow must set it.
Three attempts:

1. The tree step adds ``BUFx4`` cells at the core root until its own estimate of the port
   registers' mean reaches the same estimate on the release layout (234.1 ps, both corners
   loaded, placement parasitics; the control tree follows by the release's matching
   step). One buffer brought it to 231.3 ps, and the routed layout read +10.0 ps at SS and
   +6.1 at FF: from estimate to routed wires the mean rose 4.8 ps here and fell 5.7 ps on
   the release, about 10 ps apart.
2. The ECO round compares the same measure on the routed extraction with the release's
   routed figure (228.4 ps) and adds a root buffer or takes out the tree step's one. Taking
   it out moved the mean by 22 ps at SS and left the core at -12.4 ps at SS, with the control
   tree, which did not follow, at +7.8: a whole buffer is too coarse.
3. The tree step always puts at least one buffer at the root, and the ECO round gives it
   the size, among ``BUFx2`` to ``BUFx16f``, whose mean comes nearest the routed target
   (the sizes move it between 225 and 236 ps, not in order of drive)::

       ECO port registers' mean arrival 236.1 ps with BUFx4_ASAP7_75t_L at the root,
           227.1 ps with BUFx3_ASAP7_75t_L, target 228.4 ps

   The core then read -1.8 ps at SS and -0.3 at FF, the control tree +7.8 and +0.9. With
   r22's gate buffer added (d) the core read +1.8 and +2.2 and the control tree +7.8 and
   +0.8.

Hold at the memories
--------------------

On layout (b) of r22 sign-off read 8.2 ps of hold at FF on a current buffer's write data
pin, where this flow's extraction read 13.7 ps::

    u_decim.hold[8] -> u_cur_buf.g_mem[2].u_mem.u_macro/wd_in[8]
    sign-off: data 234.5, memory clock 173.8 ps    flow: data 237.0, memory clock 170.8 ps

The memory's clock branch and the long data wire both read slower in sign-off, 5.5 ps in
all, against 2.3 ps on the compact outline. The ECO round now gives the memories' clock
pins their own hold uncertainty (10 ps plus a margin of 16 ps, where other ends keep 13),
and takes it off again before the constraints are read back. That round put in 861 hold
cells, after which three ends read under the margin again (4.8 ps on ``ref_tvalid`` into
the ring), so the grade allows a second round, which starts from the first one's
extraction (64 cells):

    ECO 224 ends within 13 ps of a hold miss
    ECO 171 memory inputs within 16 ps of a hold miss
    ECO round 1 ... Inserted 861 hold buffers.
    ECO 2 ends within 13 ps of a hold miss ... ECO round 2 ... Inserted 64 hold buffers.

Sign-off then read +13.2 ps of hold at FF on layouts (c) and (d) of r22.

Every step here is a setting of ``flow/grade_fast.tcl``; with none of them set, the
release layouts were rebuilt with their hashes unchanged (``b701286783b185f9``,
``48770cca74b14271``).
