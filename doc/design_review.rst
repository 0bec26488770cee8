Rigging-PAU design review
=========================

The plan was reviewed twice against the requirements by reviewers who had no
part in it, each working concrete cases through it. The first review gave the
serious findings R1 to R9 and the minor findings M1 to M8. The second, on the
corrected plan and its binding decisions, gave S1 to S5. The reset ECO and the
speed grade were reviewed in the same way when they were planned, giving E1 to
E8 and G1 to G5. Every fix below is part of the specification and plan.

The bench results are from the eleven runs of the top-level testbench and
seeds 1 and 2 of the search unit bench, all run in Verilator at commits
be1c760 and 1835632. Every run passed, the workload printed ``block_cycles 546`` and the
search unit bench ``search_latency 9``. The ``edges`` run was added later and
passed at commit 016f79f.

The layout results are from run r12, the release run, which rebuilt the
layout of run r11 from a clean checkout on the RTL frozen at commit 800a719,
passed every check of the sign-off and ran the project's own checks on it.
Its benches covered 99.4% of lines and 98.3% of branches, and its mutant check
caught 27 of 30 mutants in the ``all`` draw and 18 of 20 in the ``control``
draw. The hazards of the second review are sign-off faults that must fail the
bench (run r08). Only the four-state check of run r12 used the four-state
simulator. A covering run that does not exist yet, or
has not been run, is marked "not yet run".

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - First frame after a core reset: the search waits for reference lines
       that nobody sends, the decimator fills both slots and stalls
       ``pix_``. A geometry change misframes the ring the same way.
     - serious
     - Reference-present rule. A frame without a reference takes no ``ref_``
       beats and reports no-reference blocks with the change flag.
     - bench ``resets`` and ``geometry``, pass
   * - R2
     - Ring slots numbered by line within the frame let a stale reference's
       lines pass the readiness check at 256x128, and serialize the refill at
       1440 lines (about 640 cycles a frame).
     - serious
     - Running line numbers across frames, slot = number mod 32, readiness
       and freeing by comparison. Current-buffer slots alternate across
       frames.
     - bench ``workload``, ``static`` and ``stalls`` (back-to-back frames at
       256x128, exactly the ring's 32 lines) and the search unit bench (a
       48-line reference that wraps the ring), pass. The block rate is
       measured at 256x128 only, and at full height it is not yet run
   * - R3
     - A cut frame leaves its last row incomplete and the search waits for
       ever. A core reset in mid-reference leaves the ring off by the words
       already sent.
     - serious
     - Framing on ``ref_`` and ``dec_``. Cut frames are closed with a short
       frame record and the next frame has no reference. The ring drops beats
       until the frame with the requested number.
     - bench ``cut_pix``, ``ref_break`` and ``resets`` (core reset while a
       reference moves), pass
   * - R4
     - Record FIFO room checked at block start while the last record is still
       in flight: with ``rec_tready`` low the third record overflows.
     - serious
     - Credit counter, one credit a block start, returned on each record
       handshake (changed by S3).
     - bench ``rec_stall`` and ``cut_pix``, and the search unit bench's
       check that no more than 8 records are ever owed, pass
   * - R5
     - Synchronous reset of gated registers with the gate closed: a control
       reset leaves registers unchanged, a core reset leaves a partial scene
       count.
     - serious
     - Each gate's enable includes its domain's synchronized reset. The
       minimum reset length counts the latch cycle.
     - bench ``resets``, each reset alone and both together at exactly 8
       cycles, pass. Four-state simulation after both resets
       (``make check-reset-x``, run r12): all 16 control outputs known for
       400 cycles, pass
   * - R6
     - A start of frame between the writes of a multi-register update takes
       half of it.
     - serious
     - Working registers and a commit bit. The core snapshots only the
       committed set, and a commit at the edge of a frame start applies to the
       next frame.
     - bench ``commit_sof``, pass
   * - R7
     - Absolute differences and the eight-input sum in one stage need 1,015
       to 1,235 ps at SS.
     - serious
     - Absolute differences move to the fan-out stage, the sum has its own
       stage, and the spare cycle of the 10-cycle bound stays for a wire
       stage.
     - sign-off setup timing at SS on extracted parasitics, +40.0 ps (run
       r12), pass. Worst path through the window network and compare tree
       at SS, +123.4 ps with 12.2 ps of its 804.8 ps in wires (run r10).
       Search unit bench, 9 cycles from last address to best register, pass.
       The sign-off fault ``pass_latency_11`` (11 cycles) makes the bound's
       assertion fire in every run of the top-level bench (run r08)
   * - R8
     - LANES chosen from the count after first placement misses tree and hold
       buffers, so 16 lanes may land at 54,000 to 57,000 placed cells.
     - serious
     - Cells counted at first synthesis, growth measured through tree and
       hold repair, then LANES set nearest 50,000 placed cells.
     - run r02, trial through the clock tree and hold repair: 36,735 cells
       at 16 lanes and 39,565 at 20, so LANES is 20. The released layout
       (run r12) places 39,503 cells
   * - R9
     - Control registers near the south clock pins at about 120 ps latency
       and core registers at about 300 ps: every control-to-core path needs
       75 ps of hold padding at FF.
     - serious
     - One latency target for both trees (about 320 ps at SS), skew between
       the clocks held to 80 ps at SS and FF.
     - sign-off clock checks (run r12): mean arrival at SS 283 ps, skew
       36 ps, pass. Own clock check (``make check-clock``, run r12): skew
       between the clocks 64.1 ps at SS and 43.5 ps at FF, ``clk_ctrl``
       273.5 to 295.2 ps at SS against ``clk_core`` 245.9 to 310.1 ps, pass
   * - M1
     - Heights in multiples of 32 rule out 1920x1080 and 1280x720.
     - minor
     - H a multiple of 8, the last block row padded.
     - bench ``hd1080``, pass
   * - M2
     - Widths that are odd multiples of 32 end lines in half a word.
     - minor
     - W a multiple of 64.
     - bench ``geometry`` and ``full_width``, pass
   * - M3
     - Edge blocks read words -2 and 40, the latter in the next slot or past
       address 255.
     - minor
     - Read addresses clamped, invalid lanes masked.
     - bench ``full_width``, ``edges`` (best candidates exactly at the left
       edge, widths 192 and 384) and the search unit bench, which checks
       every ring read address, pass
   * - M4
     - Location stitching may end a chain on a synchronizer's first stage.
     - minor
     - No chain ends on a synchronizer's first stage.
     - sign-off crossing check (run r12), pass. Scan shift simulation
       through all 8 chains of the released netlist (``make
       check-scan-shift``, run r12), 2,714 shift cycles, pass
   * - M5
     - A control reset alone leaves a master waiting for a cancelled
       response.
     - minor
     - The integration notes require the AXI4-Lite master or interconnect to
       share ``rst_ctrl_n``.
     - no test, the rule binds the chip
   * - M6
     - Core insertion near 320 to 360 ps against 350 ps.
     - minor
     - Clock at the middle of the south edge, trunk on M6 and M7, M5 wire
       estimate, macro clocks on the register tree, gates beside their
       registers.
     - sign-off clock checks (run r12), mean arrival 283 ps at SS, pass.
       Own clock check (run r12): ``clk_core`` insertion 245.9 to 310.1 ps
       at SS and 144.3 to 187.8 ps at FF against 350 ps, pass
   * - M7
     - The drop over the macro row (about 2.4 W/mm2) depends on an unstated
       feed model.
     - minor
     - Bumps assumed on a 50 um pitch per rail at the M9 straps, M8 and M9
       straps at 6.25 um a rail, so every pad lands on two or three straps of
       its rail. The sign-off configuration feeds the grid at those bump
       positions only.
     - sign-off static IR-drop check (run r12): 2.28% on VDD and 1.79% on
       VSS against 3%, pass. With the earlier 1.6 um straps on a 25 um pitch
       the first whole run gave 18.0% on VDD at the two-port memory
   * - M8
     - "One frame ahead" cannot hold with two current slots.
     - minor
     - The decimator runs at most one block row ahead of the search.
     - bench ``workload`` and ``stalls``, pass
   * - S1
     - Frame N decimated whole, core reset before the agent's first ``ref_``
       beat, N+1 has no reference, the agent still offers N, and N+2 is
       searched against N.
     - serious
     - 8-bit frame tag on ``dec_tuser`` and ``ref_tuser``. The ring drops any
       reference whose tag is not the previous frame's, and the tag counter
       has no reset. The tag alone repeats, so the ring now also checks each
       frame's place in the agent's stream (the specification, Stream
       positions).
     - bench ``resets``, pass. Its first phase is this exact order: a core
       reset after frame 1 is out whole and before any beat of its reference
       is taken, with the agent still offering it ahead of the fresh frame 0.
       With the ring's tag check removed in a copy of the RTL, the run fails at
       record 9; this is the sign-off fault ``ref_tag_unchecked`` (run r08),
       left out since release 1.5, when no run fails without the tag check
       (run r32).
       Later phases reset in mid-frame and in mid-reference
   * - S2
     - A framing error on ``ref_`` in mid-frame deadlocks the block.
     - serious
     - The broken reference's remaining rows are searched as no-reference
       blocks by a rule on its completed line count, and pixel input goes on.
     - bench ``ref_break`` and the search unit bench (a break at a random
       line on every seed), pass
   * - S3
     - A cut frame's frame record has no credit and can overflow the record
       FIFO.
     - serious
     - Every frame ends with a CLOSE entry, which takes one credit (in place
       of the plan's two credits at the last block).
     - bench ``cut_pix`` with long ``rec_tready`` holds, and the search unit
       bench's credit check, pass. The sign-off fault
       ``close_without_credit`` (a CLOSE taking no credit) fails the bench in
       rec_stall and cut_pix (run r08)
   * - S4
     - Paths between ``clk_core`` and ``clk_ctrl`` were signed off with no
       allowance for skew between the two clock ports.
     - serious
     - 30 ps port-to-port allowance, stated in the integration notes and
       added to the inter-clock uncertainty in both directions.
     - sign-off setup and hold timing in ``func`` with the allowance in the
       constraints (run r12): +40.0 ps at SS, +12.3 ps hold at FF, pass. The
       first round of r03 missed hold by 3.5 ps on a control-to-core path,
       and the ECO round closed it
   * - S5
     - A frame cut before its first block row completes has nothing to carry
       its frame record.
     - serious
     - A CLOSE entry with the frame's snapshot goes through the ordered row
       queue (depth 3). After an early start of frame, pixel input waits until
       the queue has room.
     - bench ``cut_pix`` (frame 3, a short frame record of zero blocks), and
       the search unit bench (a CLOSE as a frame's first entry), pass

Reset ECO
---------

The reset ECO (the specification and plan, Reset ECO) was worked through the
cases E1 to E8 below. Its fixes are part of the specification, the interface
specification (Reset at the ports) and the integration notes (Resets). The
layout results are from run r16, which built the first ECO layouts of both
outlines and ran the sign-off's bench and crossing check on them, run r17,
the whole sign-off of both ECO layouts with the test patch and the own checks,
and run r19, release 1.2.1, with the revised crossing fix and the tag test.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - The memory agent runs through a core reset. ``dec_tvalid`` or
       ``ref_tready`` falls between two of its clock edges, and the agent's
       valid flop can go metastable. A contract that the chip asserts the
       reset pins synchronously does not close either, with about 120 ps
       left at the 550 ps output budget of ``ref_`` and ``dec_`` (an
       estimate, not measured).
     - serious
     - Every interface partner's port is reset with the block's reset of its
       domain. The memory agent's port toward the block shares
       ``rst_core_n``, and the rest of the agent may run.
     - the bench's reset_ports test, run with the resets test, with each
       reset alone in mid-traffic and the stream partners in reset with the
       block, passing on the ECO RTL and both ECO netlists (run r17). The
       integration notes' rule (Resets), which binds the chip
   * - E2
     - The existing ``set_max_delay`` of 1000 ps from the reset ports would
       bind the paths from ``rst_ctrl_n`` to the ``cfg_`` outputs less their
       900 ps output budget. That leaves 100 ps for a path of four cells,
       205.6 to 215.8 ps at SS (run r16).
     - serious
     - A maximum delay of its own from each reset pin to its gated outputs,
       one period of the domain's clock plus the interface's output budget,
       with its reason in the constraints. The existing bound stays for the
       synchronizers.
     - sign-off timing of both ECO layouts at SS (run r17): the least slack
       of the bounded paths is +621.6 ps (``dec_tvalid``, 378.4 ps from the
       pin) on ``pau_eco`` and +651.2 ps on ``pau_compact_eco``
   * - E3
     - The sign-off's crossing check takes the reset pins as reaching only
       synchronizer chains, and the raw pins now reach ten gates, so the
       check was expected to fail on both ECO layouts. Outcome: the check
       finds crossings only into registers, and the pins reach no register
       but their synchronizers, so it passed without an entry (run r16).
       The entry that the first fix added for the gates matched no crossing
       and failed the check, which left release 1.2 open on two pending
       rows.
     - serious (the first fix was wrong)
     - Revised: no crossing entry for the gates, since an entry that matches
       nothing is a configuration error, and no pending row. The released
       reset entry stays. The gates' side, which the crossing check does not
       judge, is covered by an own check of the pins' fan-out, and each
       pin's ``set_max_delay`` to its gated ports stays.
     - ``signoff run --only crossings`` without the entry on the first ECO
       databases (run r16) and on the routed ECO databases (run r19), 3 of 3
       items passed on each; the whole sign-off of both ECO configurations
       and ``signoff run --release`` (run r19).
       ``make check-reset-fanout``, passing on both ECO layouts and failing
       on its known-bad database (the record valid's gate on the control
       reset) and on the release database (runs r17, r19)
   * - E4
     - The release databases are filled, so every new cell needs fill
       removed, and the frozen check might count the filler as changed.
     - minor
     - New cells go only where fill was removed, and no other cell moves.
       The frozen check counts no fill, so no exception is needed.
     - frozen check of both ECO layouts, passing in run r17: 17 cells added
       on the release outline (10 gates, 4 root cells, 3 repair buffers) and
       18 on the compact, none moved, removed or resized, 29 and 28 nets
       rerouted
   * - E5
     - A check that an output is low when its pin falls cannot catch a
       missing gate on ``cfg_bvalid``, ``cfg_rvalid`` or ``cfg_irq``, which
       are rarely high at a random instant.
     - minor
     - Each output is driven high before its pin falls (``cfg_bvalid`` with
       ``cfg_bready`` low, ``cfg_rvalid`` with ``cfg_rready`` low,
       ``cfg_irq`` with an event pending, each stream stalled with data
       waiting).
     - the ECO bench runs, and the released RTL as a fault that fails them
       (run r17). Mutants on the ECO RTL caught 27 of 30 and 18 of 20, the
       survivors those of the release (r07); the one mutant drawn in the
       gates (``cfg_arready`` stuck at 0) was caught. Each output left
       ungated, wired to the other pin or to the synchronized reset was
       caught by the test in a run of its own (30 variants)
   * - E6
     - For two or three edges after a pin falls, the logic inside records
       handshakes that the port no longer shows. A monitor of the released
       bench that counts them might fail.
     - minor
     - The specification states the window and that the synchronized reset
       clears what was recorded in it.
     - the released bench on the ECO RTL, which passed unchanged in the
       sign-off's bench (run r16). The test patch puts the stream partners
       in reset with the core, because a start of frame taken inside in the
       window would otherwise put the bench's frame tag mirror one off
   * - E7
     - The ECO configurations need locked limits under their own names.
     - minor
     - ``pau_eco`` and ``pau_compact_eco`` limits locked, equal to those of
       ``pau`` and ``pau_compact``.
     - ``signoff lock``, passing in the whole sign-off of both ECO
       configurations (run r17)
   * - E8
     - A start of frame accepted on ``pix_`` and cut by a core reset before
       the decimator takes it does not advance the frame tag counter, while
       the specification said that the counter counts starts accepted on
       ``pix_`` (found while writing the reset_ports test).
     - minor
     - Decided for the frozen RTL: the counter advances when the decimator
       takes a start of frame. The cut start gets no tag and never appears
       on ``dec_``, and the next frame, which has no reference, takes its
       tag, so tags on ``dec_`` stay consecutive. The specification and the
       interface specification (Decimated lines) state it.
     - the test patch's tag_cut test, at the end of the resets run of both
       ECO configurations, and the fault ``tag_at_port.patch`` (the counter
       advanced at the handshake on ``pix_``), which fails that run and no
       other (run r19)

Speed grade
-----------

The speed grade at 1.1 GHz (the specification and plan, Speed grade at
1.1 GHz) was worked through the cases G1 to G5 below. The slack estimates
held (derates scale delays and not the period, so every core path and every
path between the clocks loses 91 ps), as did the drop at the higher macro
power, the 10-cycle bound and scan shift.
The fixes are part of the specification and the integration notes (Speed
grade at 1.1 GHz). The layout results are from run r20, the first layout of
``pau_fast``, runs r21 to r23, which closed it, and run r24, the whole
sign-off of its final layout with the project's own checks, which gave
SIGNOFF PASS.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 32 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - Closing the ``ref_`` estimate of -51 ps with useful skew needs about
       54 ps more clock delay at the ring's input registers. Their offset from
       the mean then becomes about 78 ps, where the sign-off's clocks check
       allows 5% of the period (45.5 ps) at port registers. The core skew grows
       from 64.1 ps (run r12) to about 118 ps, and ``ref_`` input hold at FF
       falls from +13.6 ps (run r12) to about -19 ps.
     - serious
     - The plan states the limit and counts on no more than 20 ps of useful
       skew at the port registers, with input hold at FF checked again after
       any. ``ref_`` is closed instead by taking the hold delay of
       ``ref_tdata`` off the enable's path, onto a delay cell in front of each
       bit's loads. The grade's only useful skew is a ``BUFx2`` of about 12 ps
       ahead of the decimated output gate.
     - run r20 (82 ps of hold cells found on the enable's path), run r22 (a
       gate delay that moved 139 port registers 32 ps was dropped). Sign-off
       clocks check at SS and FF (run r24): every core port register within
       24.1 ps of the mean at SS and 17.5 ps at FF, pass. Input hold at FF
       (run r24): ``ref_`` +13.8 ps, ``pix_`` +19.1 ps, ``dec_tready``
       +32.4 ps, pass
   * - G2
     - The chip balances the partners' clocks to the block's mean arrival at
       its port registers. A ``pau_fast`` tree 37 ps later than release 1.0's
       puts ``pix_`` input hold near -9 ps at the chip, and one 33 ps earlier
       fails ``ref_`` setup there by about 33 ps.
     - serious
     - The mean at the port registers of each clock stays within 10 ps of
       release 1.0's at SS and FF, measured by the project's clock check on
       both layouts and stated in the integration notes. The tree step brings
       its estimate to the release's, and the ECO round sizes the root delay
       buffer to the routed release figure.
     - ``make check-clock`` on ``pau`` (release 1.0's own figures, 281.5 and
       166.3 ps for the core, 284.1 and 163.9 ps for control) and on
       ``pau_fast`` at SS and FF (runs r23, r24): +1.8 and +2.2 ps for the
       core, +7.8 and +0.8 ps for control, pass. The known-bad reference
       15 ps late fails it (run r24)
   * - G3
     - A throughput goal copied from 1.0 GHz computes the frame time at 1 ns
       a cycle (1.966 ms) instead of 0.909 ns (1.787 ms), and the plan quoted
       544 cycles a block where the workload gives 546.
     - minor
     - The goal divides by 1,100,000 cycles a ms, and the plan quotes 546
       cycles and 1.787 ms.
     - goal ``frame_ms`` in the ``pau_fast`` sign-off (run r24): 1.787 ms
       from 546 cycles a block, against 4.166 ms, pass
   * - G4
     - Keeping every target in ps would leave the reset bounds at 1,000 ps to
       the synchronizers and at 1,000 or 2,000 ps plus the output budget to
       the gated outputs, which are no longer one period of the domain's
       clock. No path fails, but the constraints no longer say what the
       specification says.
     - minor
     - Every reset bound follows the periods: 909 ps from each pin to its
       synchronizer and for ``scan_en``, and 909 or 1,818 ps plus the output
       budget from each pin to its gated outputs, in the grade's constraints
       patch.
     - the grade's constraints patch, in which the sign-off finds every
       exception with its reason and matching paths (run r24). Reset falls
       report (run r24): the
       longest fall 323.1 ps to ``dec_tvalid``, +585.9 ps under its 909 ps
       bound, and at most 206.1 ps to a ``cfg_`` output against 1,818 ps
   * - G5
     - A project script that compared the two LEFs would repeat the
       sign-off's frozen check of pins, pin order and outline, and a clause
       for listed differences would let a moved pin pass.
     - minor
     - The ``pau_fast`` sign-off has a frozen table that starts from the
       release's final DEF and keeps pins, pin order and outline with no
       exception. The project has no footprint script.
     - sign-off frozen check of ``pau_fast``: 3 of 3 items passed on the
       first layout (run r20) and on the final layout, with no change in
       pins, pin order or outline (run r24)
