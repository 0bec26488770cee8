r07: surviving mutants
======================

The mutant check of the whole sign-off (r04, repeated in r06) caught 26 of 30 mutants
of the ``all`` draw, exactly the bar, and 18 of 20 of the ``control`` draw. Its list
(``build/signoff/full/mutants/mutants.csv``) names six survivors. We took each apart,
built it by hand in a copy of the RTL, and ran all twelve runs of the top-level bench on
it in Verilator with every output port hashed in every cycle, against the same runs on
the unchanged RTL. The design, the draw and its seed stay as they are.

Survivors
---------

===========  ==================================  ==================================  ===================================
mutant       place and change                    what it alters inside               outputs in the twelve runs
===========  ==================================  ==================================  ===================================
all#0        ``pau_ref_ring.sv:182``, ``push``   ``entry_wblk`` of the request       identical in every cycle
             stuck at 1 as the condition of      queue's tail entry is written in
             ``if (push)``                       every cycle
all#14       ``pau_sram_2p.sv:13``, ``ren``      the partial-sums macro reads in     ``dec_tdata`` differs, only while
             of ``u_decim.u_psum`` stuck at 1    every cycle                         ``dec_tvalid`` is low (commit_sof,
                                                                                     cut_pix, ref_break, resets)
all#18       ``pau_decim.sv:736``,               ``flush_addr`` is written at every  identical in every cycle
             ``phase == 3'd2`` stuck at 1 in     end-of-line beat, not only at
             the logic of ``flush_addr``         phase 2
all#27       ``pau_search_ctl.sv:349``,          a read beyond the right picture     edges: ``ref_tready`` and record
             ``q1_word_last[1]`` stuck at 0      edge is clamped to word WBLK-3      timing differ, records equal
                                                 in place of WBLK-1 when bit 1 of
                                                 WBLK-1 is set
control#104  ``pau_search_ctl.sv:99``,           ``ld_valid`` stays high while the   identical in every cycle
             ``!desc_valid`` stuck at 1          next-block descriptor is full
control#106  ``pau_ref_ring.sv:182``, ``push``   ``entry_tag`` of the tail entry     identical in every cycle
             stuck at 1 as the condition of      is written in every cycle
             ``if (push)``
===========  ==================================  ==================================  ===================================

Caught by a new check
---------------------

Mutant all#27 reads a wrong but written word for pixels beyond the right edge. Only
masked lanes use those pixels, so every SAD and record is right. The extra bank read,
however, holds back ring writes. At WBLK = 3 a line fills only banks 0 to 2, which most
passes read, and the right-edge passes that left bank 0 free now read it too. In the
edges run the ring fell behind and the search waited for reference lines. The first
block record of frame 2 came 639 cycles after the frame record before it (575 on the
unchanged RTL), and the first blocks of its rows 1 and 2 came 589 cycles after the
block before them (544), so the run ended 154 cycles later.

The plan says that a block takes exactly 544 cycles when credits and reference lines do
not hold it, and that the ring takes a row's new lines while the row before is
searched. The bench now checks this at the ports (commit 8e116d6): in the runs in which
no input waits, each block record must leave exactly 544 cycles after the block record
before it in the same frame. On the unchanged RTL every such gap is 544 cycles in all
seven runs that check it (workload, geometry, hd1080, full_width, static, edges, and
the ref_break case). The hand-made mutant and the sign-off's own both fail the same
way::

    BENCH FAIL: block record 6 of its frame came 589 cycles after the one before it, a block takes 544

Not reachable at the ports
--------------------------

The other five survivors change nothing that the interface specifies:

* all#0 and control#106: the request queue has four entries and at most three in use,
  because ``rreq_ready`` is low at three, so the tail entry is always free. Writing it
  in every cycle changes an entry that nothing reads before a push writes it again with
  the same request. No input sequence can show it.
* all#18: ``flush_addr`` is read only while ``flush_pending`` is set, for the one cycle
  after an end-of-line beat at phase 2, and that beat writes the same ``word + 1`` with
  or without the mutant. The writes at other phases are never read.
* control#104: ``ld_valid`` acts only together with ``ld_ready``, which the loader
  raises only after the previous block has moved to the working register. That swap
  follows the block's start, which clears ``desc_valid``, so ``ld_ready`` is low
  whenever ``desc_valid`` is high.
* all#14: every user of the macro's read data takes it in the cycle after a read that
  the unchanged design also makes, so records and ``dec_`` beats are equal. The only
  change is in the ``dec_`` port register, whose clock gate is open during a core
  reset. It then loads whatever the macro's output holds, so ``dec_tdata`` differs
  while ``dec_tvalid`` is low (489 cycles of commit_sof, 676 of resets). The interface
  gives no meaning to ``dec_tdata`` without ``dec_tvalid``, and the sign-off's gate
  runs start the memories from random values, so no bench check can hold it.

The sign-off's proof did not settle any of the five, so they stay survivors in its
count.

Result
------

The mutant check on the final bench, pinned to four cores, took 220 s::

    signoff run signoff/pau.toml --only mutants -j 4 --out /var/cache/pau/verify2/mutants

    all pass 90 % (at least 85), 27 of 30 caught (0 others proved equivalent, 1 set aside)
    control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

=========  ===============  ===============
draw       before (r04)     after (r07)
=========  ===============  ===============
all        26 of 30         27 of 30
control    18 of 20         18 of 20
=========  ===============  ===============

Mutant all#27 is caught by the edges run. The margin over the ``all`` bar is one
mutant, and the three that remain can't be caught by any test at the ports. A different
draw could still fall below the bar. The bench passed the sign-off's bench check (r08)
and all twelve runs in the four-state simulator on the same commit.

Not checked: the five remaining survivors' equivalence is argued from the RTL and seen
in the twelve runs, not proved.

Later fix: the first release attempt (see r12) ran the bench on the final netlist from a
random power-up, where a record emitted in the first cycles of reset became the rate
check's starting point, and seven gate-level runs failed. Since commit f45ac79 the bench
takes no beat or record until the core reset is out and starts the check afresh with each
case. The mutant check on that bench again caught 27 of 30 and 18 of 20.
