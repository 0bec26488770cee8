Rigging-PAU specification and plan
==================================

Rigging-PAU is the pre-analysis unit of one encoder core. It looks at each
frame a few block rows ahead of the main encoder so that the rate controller
can place intra refresh, force skips and set quantizer offsets before the rows
are coded.

The luma arrives eight pixels a beat. We average it 4x4 to a quarter-resolution
picture, send that picture out to memory as the next frame's reference, and
search every 8x8 block of it against the previous quarter-resolution frame over
dx from -32 to +32 and dy from -8 to +8. For each block we also compute the
variance, and the decision unit turns the results into change and static
flags, a quantizer offset and one 64-bit record per block, plus one frame
record per frame.

The block is flat on ASAP7 and closes at 1.0 GHz at SS (0.63 V, 100 C) with 5%
OCV, hold also at FF. It holds ten SRAM macros and, in the release outline's
layout, 40,845 placed cells since release 1.4 (run r31; 39,503 from release 1.0 to
1.3.1). Every pin meets a transition limit of 80 ps on the clock networks and 160 ps
elsewhere at SS (Clocks, Transition limits). The ports, records and registers are
specified in the interface specification. The integration notes cover what the
chip must provide.

Units
-----

=================  ==================  =============================================
unit               module              function
=================  ==================  =============================================
pixel input        ``pau_pix_in``      skid buffer on ``pix_``, framing checks,
                                       snapshot of the configuration at each frame
                                       start
decimator          ``pau_decim``       4x4 average, partial sums in the two-port
                                       macro, ``dec_`` output, current buffer
                                       writes, row queue, reference requests,
                                       frame tag
current buffer     ``pau_cur_buf``     two block-row slots in three macros, block
                                       loader and double-buffered block register
reference ring     ``pau_ref_ring``    32 reference lines in five banked macros,
                                       ``ref_`` intake and framing checks
search control     ``pau_search_ctl``  pass schedule, ring addresses, candidate
                                       validity, credits, block and frame
                                       sequencing
window network     ``pau_window``      bank select, aligner, window register,
                                       fan-out to the lanes
lane               ``pau_lane``        one candidate: eight absolute differences,
                                       their sum, 14-bit accumulator
compare tree       ``pau_cmp_tree``    lowest SAD over the lanes, running best,
                                       zero-motion SAD
activity           ``pau_activity``    block variance
decision           ``pau_decision``    flags, static history, scene count,
                                       quantizer offset, records
record output      ``pau_rec_out``     record FIFO and the ``rec_`` stream
configuration      ``pau_cfg``         AXI4-Lite register file on ``clk_ctrl``
=================  ==================  =============================================

The search control, window network, lanes and compare tree sit under one
``pau_search`` instance (``u_search``), with the lanes as the instance array
``u_lane[0]`` to ``u_lane[LANES-1]`` inside it. The window network and compare
tree keep their instance names in the flat netlist (``u_search.u_window`` and
``u_search.u_cmp_tree``, levels joined by a dot), because the worst-path
report selects paths by them.

Every macro, clock gate and reset synchronizer is instantiated through the
wrappers ``pau_sram_sp``, ``pau_sram_2p``, ``pau_clock_gate`` and
``pau_reset_sync``.

Data flow
---------

A frame passes through the block as follows:

* The pixel input checks the framing and hands beats to the decimator, which
  keeps vertical partial sums of four input lines in the two-port macro and
  produces one quarter-resolution line for every fourth input line.
* Each quarter line leaves on ``dec_`` and is written into one slot of the
  current buffer. When a block row's real lines are in its slot, the decimator
  pushes a row entry into the row queue.
* The memory agent returns the previous frame's quarter lines on ``ref_``. The
  ring keeps the most recent 32 of them.
* The search takes row entries in order. For each block the loader reads the
  8x8 block into the block register, the search runs all passes against the
  ring, and the activity unit computes the variance from the same load.
* The decision unit combines the search result, the variance and the block's
  history into a block record. At each frame end it sends the frame record.

The decimator runs at most one block row ahead of the search, into the next
frame at a frame boundary. Each frame therefore carries its own snapshot of
the configuration from the pixel input through the row queue to the search and
the decision unit, and no stage reads the live registers.

Frame geometry
--------------

The input width W is a multiple of 64 from 128 to 2560 pixels, and the height
H a multiple of 8 from 64 to 1440 lines. Software programs them as
WBLK = W/64 (2 to 40) and HROW = H/8 (8 to 180). With these steps a quarter
line is a whole number of 16-pixel words and 8x8 blocks.

=======================  ==================  ============  ============
quantity                 formula             1920x1080     2560x1440
=======================  ==================  ============  ============
quarter width Wq         16 WBLK             480           640
quarter height Hq        2 HROW              270           360
words a quarter line     WBLK                30            40
blocks a row BW          2 WBLK              60            80
block rows BH            ceil(HROW/4)        34            45
padded height Hpad       8 BH                272           360
blocks a frame           BW BH               2,040         3,600
=======================  ==================  ============  ============

When Hq is not a multiple of 8, the last block row has 2, 4 or 6 real lines
(Hq - 8R for row R). It is padded to eight lines by repeating its last real
line, in the current picture and in the reference alike. Padding lines are
never sent on ``dec_`` and are never expected on ``ref_``.

The geometry is part of the committed configuration and is taken with the
rest of it at each start of frame.

Decimation
----------

Each quarter pixel is ``(s + 8) >> 4``, where s is the sum of its 16 input
pixels, so halves round up. Input lines 4j to 4j+3 form quarter line j.

The partial sums of one quarter line's columns are kept in the two-port macro
between input lines. A 4x4 sum is at most 16 x 255 = 4,080, so 12 bits hold
it, and five sums fit one 64-bit word. Line 4j writes fresh sums, lines 4j+1
and 4j+2 read, add and write back, and line 4j+3 reads, adds and rounds them.

Line 4j+3 packs its quarter pixels eight to a word back into the same macro.
Only after the line's last beat does the decimator read the quarter line back
and send it on ``dec_`` and into the current buffer, one 128-bit word every
two or three cycles. A cut frame therefore never sends part of a quarter line. Pixel
input waits during the read-back, about 2.5 cycles a word or about 100 cycles
a quarter line at full width, which costs about 8% of the input rate.

Search
------

A pass evaluates LANES horizontally adjacent candidates at one dy over eight
cycles, one row of the current block a cycle. For each dy from -8 to +8 the
passes start at dx0 = -32, -32 + LANES and so on, ceil(65/LANES) passes a dy.
Lane j of a pass evaluates dx = dx0 + j. Each lane adds the eight absolute
differences of one row to its 14-bit accumulator, which is cleared at the
pass's first row. The largest SAD is 64 x 255 = 16,320, which fits 14 bits.

Row r of a pass reads reference line ``8 by + r + dy``, clamped to 0 to
Hq-1, and the pixels from ``8 bx + dx0`` to ``8 bx + dx0 + LANES + 6``. These
lie in two words at 12 and 16 lanes and three words at 20 lanes. Each word
index is clamped to 0 to WBLK-1. Reading a clamped line repeats the last real
line, which is the padding rule above.

A candidate is valid when the whole candidate block lies inside the padded
picture:

* ``8 bx + dx >= 0`` and ``8 bx + dx + 7 <= Wq - 1``
* ``8 by + dy >= 0`` and ``8 by + dy + 7 <= Hpad - 1``

Lanes with dx above +32 in the last pass of a dy are invalid too. An invalid
lane's SAD is masked before the compare tree, and clamping keeps every read
inside written memory. The (0,0) candidate is always valid, so every block
has a best candidate.

The raster index of a candidate is ``(dy + 8) * 65 + (dx + 32)``, from 0 to
1,104. Passes run in increasing raster order, the tree prefers the lower lane
on equal SADs, and the running best is replaced only by a strictly lower SAD.
The result is the lowest SAD with ties going to the lower raster index. The
zero-motion SAD is taken from the lane that holds dx = 0 in the dy = 0 pass.

LANES may be 12, 16 or 20, so that the aligner works in steps of four pixels.
The sizing run set it to 20 (see Sizing). A dy then takes four passes, at
dx0 = -32, -12, 8 and 28, the window holds 27 pixels, and each pass row reads
three words from three distinct banks.

Pass pipeline and the 10-cycle bound
------------------------------------

Cycle n is the cycle in which the search control's address register holds a
pass's last reference read address (row 7). At ``pau_search``'s ports it is
the cycle in which ``ring_rd_en`` and ``ring_rd_addr`` carry that address. The
best-candidate register must hold that pass's result by cycle n+10. The
pipeline writes it at n+9 and keeps one cycle for a wire stage if placement
needs one.

=====  ==================================================================
cycle  stage
=====  ==================================================================
n      read address in the address register, driven onto the bank pins
n+1    macro read (clock to data 0.22 ns, typical view)
n+2    bank output registers in the ring
n+3    bank select and aligner, window register (LANES+7 pixels),
       current-row register
n+4    fan-out to the lanes and eight absolute differences, lane
       registers (64 bits a lane)
n+5    sum of the eight differences (11 bits)
n+6    accumulator, a 14-bit add with clear in a single-cycle loop
n+7    compare tree, first half
n+8    compare tree, second half
n+9    compare with the running best, best register written
=====  ==================================================================

The absolute differences sit in the fan-out stage and the eight-input sum has
a stage of its own, because the kit's reduction trees run well above their
ideal depth at SS and both together do not fit one cycle.

Once a block's first pass has issued, the pass pipeline never stalls, and a
block takes exactly 544 cycles at 20 lanes (680 at 16, 816 at 12) when
credits and reference lines do not hold it. The block result leaves in cycle
n+9 of its last pass.

An assertion in ``pau_search_ctl`` matches every best-register write to the
oldest outstanding pass on every simulated cycle. It fails when a pass reaches
n+10 unmatched or a write comes with no pass outstanding. The search unit's
own bench watches ``pau_search``'s ports: ``best_strobe`` is high in cycle n+9,
the first cycle in which ``best_sad`` and ``best_idx`` (the raster index) show
the running best after that pass. The bench reports the largest latency it
saw. Blocks searched without a reference issue no reads and no strobe.

Memories
--------

All macros are single-ported except the partial sums. The kit gives only a
typical Liberty view for them, so timing derates them by 10% and every figure
that rests on them is an estimate.

==============  ======================  =====  ===============================
memory          macro                   count  use
==============  ======================  =====  ===============================
partial sums    ``fakeregfile_128x64``  1      decimator, one read and one
                                               write a cycle
current buffer  ``fakeram_256x128``     3      two block-row slots
reference ring  ``fakeram_256x128``     5      32 reference lines, one bank a
                                               macro
history         ``fakeram_256x128``     1      static count and last change
                                               flag of every block
==============  ======================  =====  ===============================

No output may depend on memory content that was not written since the last
core reset or geometry change. The frame after either has no reference and
treats the history as empty, and the search reads only ring lines that the
current reference has written.

In a frame without a reference the decision unit writes back the other 15
bytes of each history word as it read them, which may be memory never written.
A four-state simulation then shows unknown values on the history macro's write
data in the first frame. No output depends on them, because a frame with a
reference follows a whole frame of the same geometry, which wrote every byte
of its blocks.

Partial sums
~~~~~~~~~~~~

Word a holds quarter columns 5a to 5a+4, column 5a+k in bits ``12k+11:12k``.
Bits 63:60 are zero. The 128 words cover 640 quarter columns, a 2560-pixel
line. Both ports run on ``clk_core``.

During line 4j+3, word m is overwritten with quarter pixels 8m to 8m+7, pixel
8m+i in bits ``8i+7:8i``. A packed word never overtakes a sums word that the
line has still to read, because ``8m + 7 <= 5a + 4`` gives ``m < a``.

Current buffer
~~~~~~~~~~~~~~

A slot holds the eight lines of one block row. The word of line l (0 to 7
within the row) and word w (0 to 39) has the linear address
``slot * 320 + l * 40 + w``, which lies in macro ``linear / 256`` at address
``linear % 256``. Slot 0 fills macro 0 and the first 64 words of macro 1, and
slot 1 the rest of macro 1 and 128 words of macro 2. 640 of the 768 words are
used. Words at or above WBLK are not written.

Block bx of a row lies in word ``bx / 2``, pixels ``8 (bx % 2)`` to
``8 (bx % 2) + 7``. The loader reads eight words a block, one for each row r,
from line ``min(r, lines - 1)`` so that a padded row repeats its last real
line.

Reference ring
~~~~~~~~~~~~~~

Every line written into the ring gets a running number n that counts ring
lines across frames. Line n lives in slot ``n % 32``. Word w of a line is in
bank ``w % 5`` at address ``slot * 8 + w / 5``. With 40 words a line, each
bank holds 8 words of each of the 32 slots, which fills its 256 words.

Adjacent words always lie in different banks, so the two or three words that
a pass row needs are read in one cycle. When clamping makes two of them the
same word, one read serves both.

History
~~~~~~~

Block i = by * BW + bx has the byte ``{last change, static count[6:0]}`` in
word ``i / 16``, bits ``8 (i % 16) + 7`` to ``8 (i % 16)``. A full-size frame
uses 225 words.

Reference lines and the ring
----------------------------

A block row R may start when its current row is complete and the ring holds
lines 8R-8 to 8R+15 of its reference, clipped to 0 to Hq-1. The ring reports
the number of complete lines of the reference at its head, and the test is
``lines >= min(Hq, 8R + 16)``. Readiness and freeing compare running numbers,
so a line of one reference never passes for a line of the next.

A line with running number m may be written only when ``m < K + 32``, where K
is the running number of the oldest line still needed. K is the head
reference's line ``min(keep, lines)``, where lines is the head's count of
complete lines and keep is ``max(0, 8R - 8)`` while the search works on block
row R of a frame with a reference, and 0 before its search starts, in frames
without one and from the frame's CLOSE on.

The clip to the complete lines matters when a reference breaks early. The
search then goes on through rows searched without it, and an unclipped K
would let the next reference overwrite its own first lines before its frame
is searched. With the clip K never decreases, so the ring registers it, and a
value one cycle old is always on the safe side.

A row needs 24 lines, so the ring can take the next row's 8 new lines while
the current row is searched. At the end of a frame the next reference's first
lines fill the slots that the last rows have freed, and the boundary costs no
wait for the reference.

The ring serves the search and ``ref_`` from the same banks. A bank read by
the search in a cycle is not written in that cycle, and the write waits. At
20 lanes the search reads at most three of the five banks a cycle, which
leaves two for writes.

The ring holds one ``ref_`` beat in an input register and raises ``ref_tready``
only when that register is empty, a requested reference waits and the freeing
rule allows the line. It therefore takes at most one beat every two cycles. A
full-size reference is 14,400 beats against about 2 million cycles of search,
and in exchange no beat is ever taken after its reference ended or broke unless
another request waits.

Row queue and slots
-------------------

The row queue carries the decimator's work to the search in order. It has
three entries: two ROW entries, one for each current-buffer slot, and room for
one CLOSE, so a normal frame end never stalls the input. The entries of one
frame share one snapshot in a table of three, and a start of frame waits for
a free table entry when three frames already have entries queued.

* A ROW entry is pushed when a block row's real lines are all in its slot.
* A CLOSE entry is pushed at every frame end, normal or cut. Every frame ends
  with exactly one CLOSE, even a frame cut before its first block row
  completed.
* Each entry carries the frame's tag, reference flag and snapshot, and a
  ROW entry also its row number, slot and real line count. A frame's record
  therefore always has an entry to travel with.

The slots alternate with every block row, across frames too. A cut frame's
partial row gives its slot back at the cut without a toggle, so the next row
uses that slot again. The decimator writes a row into a slot only when that
slot is free, and the slot becomes free when the loader has read the row's
last block. Pixel input stalls when an entry cannot be pushed or the next
row's slot is busy.

Before the search starts a frame's first block, or takes a CLOSE, it waits
until no row is in its issue pipeline, 15 cycles have passed since the last
issued row or CLOSE, and the decision unit is idle. The frame's snapshot and
flags then never change while a result of the frame is in flight. Each of
these waits costs about 15 cycles, two a frame.

Record credits
--------------

The record output holds 8 records, one in the port register and seven in the
FIFO behind it. The search holds a credit counter that starts at 8. Every block
start takes one credit, every CLOSE takes one, and every record handshake on
``rec_`` returns one. A block or CLOSE waits for its credit. The record output
can then never overflow, and since records leave within a few cycles while
``rec_tready`` is high and blocks come at least 544 cycles apart, the credits
never hold back the search in normal operation.

Flow control
------------

The search starts a block only when all of these hold:

* the block is in the next-block register,
* its reference lines are in the ring (see Reference lines and the ring), or
  the frame has no reference, or the reference broke,
* a record credit is free.

There is no other flow control inside the search.

Decision
--------

For each block the decision unit computes, with the frame's snapshot:

* ``static_now = !no_ref && zero_sad <= static_thr``
* ``count = static_now ? min(old_count + 1, 127) : 0``
* ``static = static_now && count >= static_frames``
* ``change = no_ref || best_sad > change_thr``
* ``var_class`` = 0, 1, 2 or 3 as the variance is below var_thr0, below
  var_thr1, below var_thr2, or none of these, the first of these tests that
  holds
* ``qoffset`` = entry ``{static, change, last_change, var_class}`` of the
  quantizer table (a 5-bit index)

It writes ``{change, count}`` back to the history and adds ``change`` to the
frame's scene count. The variance is ``(64 * S2 - S1 * S1) >> 12`` over the
block's 64 pixels (S1 the sum, S2 the sum of squares), which is the population
variance rounded down and fits 16 bits. In a padded block row the variance
counts the repeated lines, as the loader presents them.

Every reported block writes its history byte, no-reference blocks included
(they write change 1 and count 0). A cut frame writes only the rows it
reports.

At the frame's CLOSE the decision unit sends the frame record and clears the
scene count. The scene flag is set when the count is at least scene_thr.

Configuration and the commit rule
---------------------------------

Software writes the working registers and then writes the commit bit, which
copies every working register into the committed set at the control edge at
which that write takes effect (the edge at which its ``bvalid`` rises). The
core takes a snapshot of the committed set in the cycle it accepts a frame's
first beat. A frame therefore sees all of one commit or all of the one before.

A commit and an accepted start of frame at the same edge do not mix. The frame
takes the committed set as it was before that edge, and the commit applies to
the next frame.

The core holds ``pix_tready`` low at a start of frame until the first commit
after a control reset, and while the enable bit is clear. The enable bit is
live, not committed. Clearing it stops the block at the next frame boundary
and never in mid-frame.

Frame numbers and the reference-present rule
--------------------------------------------

A 32-bit frame number counter advances each time the decimator takes a start of
frame. A frame's number is the counter's value when the decimator takes its
start, and its low byte is the frame's tag. The counter has no reset, so
numbers run on through core and control resets and never restart, and the
first number after power-up is arbitrary. A memory agent may keep frames
through any reset, and a restarted number could then name one of them.

On ``dec_`` the tag field (``tuser[8:1]``) of a beat carries the tag, except on
three beats near the start of the frame, which carry the upper bytes of the
number. Every quarter line has at least two words, so each frame has all three:

================  ====  ========================
quarter line      word  tag field
================  ====  ========================
0                 1     number bits 15:8
1                 0     number bits 23:16
1                 1     number bits 31:24
every other beat        number bits 7:0, the tag
================  ====  ========================

The frame record carries the tag.

A start of frame accepted on ``pix_`` waits in the input buffer until the
decimator takes it. That takes a few cycles in normal operation, and longer
while the previous frame's CLOSE waits for room in the row queue. A core reset
in that time cuts it before it has a number, and it never appears on
``dec_``. The next frame has no reference, because a core reset came, and it
takes the number that the cut frame would have had. Numbers on ``dec_``
therefore stay consecutive across a core reset.

Frame f has a reference when all of these hold at its start:

* frame f-1 ended normally on ``pix_`` (it was not cut), so its CLOSE entry
  was not short,
* f-1 and f have the same WBLK and HROW,
* no core reset came since the start of f-1.

The last words of f-1 may still wait in the decimator's output buffer when f
starts. Only a core reset can keep them from leaving on ``dec_``, and a core
reset also takes the reference away, so every frame with a reference follows
a frame sent whole on ``dec_``.

A frame without a reference takes no ``ref_`` beats, does not wait for any,
and runs at the same block rate. A frame with a reference asks the ring for
f-1 by its number, and the ring takes ``ref_`` beats only while such a request
waits.

Finding the reference
~~~~~~~~~~~~~~~~~~~~~

The memory agent returns every frame that it received whole, in order. It may
still hold frames that no frame asked for, from before a reset or from frames
that had no reference, or it may have emptied its storage with a core reset.
The ring therefore finds the reference by its number, and it counts nothing
on ``ref_``:

* The ring drops every beat until a start of frame with the requested tag. A
  ``tlast`` on that beat breaks the reference at k = 0 (Broken references).
* Otherwise the frame is on trial. The ring writes its lines as for any
  reference and compares each of the three number bytes as it arrives.
* When the last number byte matches, the frame is the reference, and the
  trial ends.
* When a number byte differs, the frame is a stale one. The ring takes back
  the lines that it wrote, raises no event, and drops beats up to the next
  start of frame. A start of frame that carries the wrong byte is itself
  examined as the next possible start.

Every reset leaves the numbers, so no reset changes this rule. A frame kept
by the agent through any resets, and every frame that nobody asked for, has
another number than the requested one unless 2^32 or more starts of frame were
taken between the two.

A reference whose number arrives damaged (a tag field changed on the way) is
dropped as a stale frame, and the block then waits for it as for any reference
that never comes (integration notes, Memory agent).

The history follows the same rule. A frame with a reference reads the history
that the previous frame wrote. A frame without one treats every block's
history byte as zero.

No-reference blocks
-------------------

A block of a frame without a reference, or of a row after its reference broke,
gives best SAD 0, dx = dy = 0, zero-motion SAD 0 and the no-reference flag. The
decision unit sets its change flag and clears its static count.

Cut frames
----------

A frame is cut by an early start of frame (``pix_tuser`` on a beat that is not
the frame's first) or by a length error on ``pix_`` (``tlast`` early or
missing). A cut frame is closed, not abandoned:

* Block rows whose real lines were all decimated are searched and reported as
  usual. The partial block row is dropped and its slot is reused.
* The frame ends with a CLOSE entry in the row queue, and the search sends a
  frame record with the short flag set, even when no block row was complete.
* The next frame has no reference, because the cut frame was not sent whole
  on ``dec_``.
* The frame error interrupt bit is set.

A registered ``pix_tready`` cannot foresee an early start of frame, so that
beat is accepted at once as the first beat of the new frame. Its snapshot is
the committed set in the cycle of acceptance, even when the frame then waits
for the enable bit or a first commit. The new frame waits inside the block
until the cut frame's CLOSE entry is in the row queue, with ``pix_tready`` low
for the beats behind it.

After a length error the pixel input takes and drops beats until the next
start of frame. A start-of-frame beat that also carries ``tlast`` starts a
frame and cuts it at once. That frame gets a tag, its reference is decided
(and requested if it has one), and it closes with a short CLOSE and a frame
record of zero blocks.

Broken references
-----------------

A reference breaks when its framing on ``ref_`` is wrong: ``tlast`` not on the
last beat of a line, start of frame set on a later beat, or a tag field that
differs from the requested frame's (Frame numbers and the reference-present
rule). During the trial a differing number byte marks a stale frame instead
(Finding the reference). The ring then freezes the reference's line count at
the k lines completed before the error, sets the reference error interrupt bit
and drops ``ref_`` beats until the next start of frame. Pixel input goes on.
A start of frame inside a running reference both breaks it and is examined
again as the possible start of the next requested reference, so an early
start of the next reference is not lost. A start of frame with the requested
tag but a wrong ``tlast`` breaks the reference at k = 0.

The rest of the frame is searched with a rule that does not depend on timing.
Block row R is searched normally when ``min(Hq, 8R + 16) <= k``. Otherwise its
blocks are searched as no-reference blocks, at the same block rate. The frame
record carries the reference-lost flag, and its no-reference flag stays clear
because the frame had a reference.

A whole frame's last block row needs every line of its reference, so a break
always comes before the frame's CLOSE. A cut frame may close while its
reference is still arriving. The ring then releases the reference and drops
the rest of it without checks, so a framing error in those lines raises no
event and sets no flag. Whether such an error is seen depends on when it
arrives, and the order is free.

Resets
------

Each clock domain has its own active-low reset pin, ``rst_core_n`` and
``rst_ctrl_n``, which enter through a two-flop synchronizer on their own clock.
Every other flop with a reset takes it synchronously from the synchronized
reset, so every flop maps to a scannable flop. The search's datapath registers
(ring bank outputs, window, lane and accumulator registers, compare tree
halves) have no reset. Every control register, and the best and result
registers, have one, and no output depends on a datapath register before it is
written. A clock gate's enable includes its domain's synchronized reset
(``en | !rst_n``), so gated registers see clock edges during reset. The frame
frame number counter has no reset at all (Frame numbers and the
reference-present rule).

A domain is in reset while its synchronized reset is low. Then none of its
ports accepts or offers a transfer: every ready and valid output of the domain
is low, and so is ``cfg_irq`` for the control domain. The synchronized reset
follows the pin by two or three edges at each end. A transfer taken in the
cycles before it falls is cleared with the rest of the state.

This is the behaviour of the release layouts (``pau`` and ``pau_compact``). In
the ECO layouts (``pau_eco`` and ``pau_compact_eco``) the same outputs are
also low from the pin's falling edge, without a clock edge, as described
under Reset ECO. Everything else in this section holds for both.

A core reset alone:

* clears the frame in progress, the row queue, the request queue, the ring
  status, the credits, the record FIFO and the decision state,
* drops the records that were not yet sent, ends ``dec_`` where it stood, and
  takes ``pix_`` up again at the next start of frame,
* clears the frame and scene counts that the registers FRAME_COUNT and
  SCENE_COUNT show,
* leaves the configuration registers and the frame number counter,
* gives the next frame no reference. The memory agent's stale frames, if any,
  are dropped by their numbers when a later frame asks for a reference
  (Finding the reference).

A control reset alone:

* returns every register and the committed set to its reset value and clears
  the interrupt status,
* leaves AXI4-Lite idle with no response owed,
* clears the committed-valid bit, so the next start of frame waits for a
  commit,
* leaves the frame number counter,
* leaves the running frame to finish on its snapshot.

``pix_`` keeps running through a control reset. A start of frame taken up to
the control edge at which the synchronized reset clears the registers takes
the committed set as it was. One taken at the next core edge (``pix_tready`` is
a register) takes the reset values and starts without a commit. Later ones wait
for a commit.

Both resets may be asserted together or alone, at any time.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset pin must stay low until every flop of its domain has been reset, so
that the release always starts from a domain wholly in reset. We count the
rising edges of the domain's own clock from the first edge at which the pin
is low:

=============================================================  ======
step                                                           cycles
=============================================================  ======
first and second synchronizer flops bring the level through    2
clock-gate latch opens on the low phase after the reset        1
reset edge at which every flop samples the synchronized reset  1
margin                                                         4
**minimum assertion**                                          **8**
=============================================================  ======

The margin covers one edge lost when the pin falls just before a clock edge
(the pin is asynchronous and the first flop may resolve either way) and leaves
room for one register stage in the reset distribution. The minimum is
therefore 8 cycles of ``clk_core`` (8 ns) for ``rst_core_n`` and 8 cycles of
``clk_ctrl`` (16 ns) for ``rst_ctrl_n``.

Reset ECO
---------

Releases 1.0 and 1.1 synchronize each reset pin on assertion as well as on
release, because the kit's scan flops have no reset pin. The valid and ready
outputs therefore keep their values for two or three clock edges after a pin
falls, and at power-up they are unknown until the clock has run three edges
with the pin low. The AXI4 and AXI4-Stream protocols (AMBA AXI and ACE
Protocol Specification, and AMBA 4 AXI4-Stream Protocol Specification,
section Reset in each) require a master to drive its valid signals low during
reset and a slave to drive BVALID and RVALID low. A chip whose clocks start
only after its PLL locks would see an unknown ``tvalid`` through the whole
power-on reset.

We make the change as an ECO on both released layouts. Configuration
``pau_eco`` is the release outline with the ECO and ``pau_compact_eco`` the
compact derivative with it. A new chip should take an ECO layout (``pau_eco``,
or ``pau_compact_eco`` for the smaller outline), because only these hold the
valid and ready outputs low through reset. The release layouts stay for chips
that are already integrated with them.

Ports
~~~~~

==============  ==================================================================
reset pin       outputs low while the pin is low
==============  ==================================================================
``rst_core_n``  ``pix_tready``, ``ref_tready``, ``dec_tvalid``, ``rec_tvalid``
``rst_ctrl_n``  ``cfg_awready``, ``cfg_wready``, ``cfg_bvalid``, ``cfg_arready``,
                ``cfg_rvalid``, ``cfg_irq``
==============  ==================================================================

Each output is low from the pin's falling edge, with no clock edge needed, and
at power-up for as long as the pin is low. Data, ``tlast``, ``tuser`` and the
responses are not gated, since the protocols allow any value on them in
reset. The release is unchanged. The synchronized reset still rises two or
three edges after the pin, and the registers behind the gated outputs are
then still in their reset state, so no output rises with the pin.

For the two or three edges between the pin's fall and the synchronized reset,
the logic inside still runs and may record a handshake that the port no
longer shows (for example a ``ref_`` beat taken by the ring while the port
shows ``ref_tready`` low). The synchronized reset clears it with the rest of
the state, just as the released design clears a transfer taken in those
edges (the design review, case E6).

Every other behaviour is unchanged, and no register, memory or scan chain is
added or removed. In scan shift the tester holds both resets inactive, so the
gates pass the registers' values and shift is unchanged.

Because the outputs now fall asynchronously, the partner port of every
interface must be reset with the block's reset of its domain, the protocols'
shared ARESETn. The integration notes give the rule under Resets.

Logic
~~~~~

In the RTL each of the ten outputs becomes the AND of its register and its
domain's reset pin, in the top level. In the layouts the ECO script adds the
same logic to each routed release database. For each port it finds the port
buffer, the cell that drives the port, and puts a gate in front of it:

* in front of a buffer, an AND2 of the buffer's input net and the pin's level,
* in front of an inverter, an OR2 of the inverter's input net and the pin's
  complement.

Either way the port is the AND of the register's output and the reset pin.
Each domain gets two root cells of its own, a buffer (``BUFx4``) and an
inverter (``INVx3``), beside the reset pin's input buffer on the south edge
and apart from the synchronizer's input. The core reset reaches the west (``pix_``), north
(``ref_``, ``dec_``) and east (``rec_``) edges through these nets. Each gate
more than 60 um from its root cell gets a chain of ``BUFx4`` buffers of its
own: one beside the root and one at each further step of at most 60 um along
the path that runs first along the root's row and then north or south at the
gate, since the channels between the macros run north to south. No stage then
drives more than 60 um of wire, however far the gate lies. The repair step
then buffers any reset net that still misses the transition limit on placement
estimates, 30% under it. Nothing inside reads a gated output, so the raw pins
still reach no register but the first stages of their synchronizers.

Timing
~~~~~~

No running partner samples the fall, so its delay only needs a bound. Each
reset pin gets a ``set_max_delay -ignore_clock_latency`` of its own to its
gated outputs, which holds the fall to one period of its domain's clock at SS.
A maximum delay that ends at a port is cut by the port's output delay, so each
value adds the interface's output budget back:

==============  ==========================  ======  ======  =========
pin             outputs                     period  budget  max delay
==============  ==========================  ======  ======  =========
``rst_core_n``  ``pix_tready``              1000    450     1450
``rst_core_n``  ``ref_tready``,             1000    550     1550
                ``dec_tvalid``
``rst_core_n``  ``rec_tvalid``              1000    400     1400
``rst_ctrl_n``  the six ``cfg_`` outputs    2000    900     2900
==============  ==========================  ======  ======  =========

All values are in ps. The flow's timing reports confirm that the slack of
each path is the period less the pin-to-port arrival. The longest arrival at
SS is 376.0 ps, to ``dec_tvalid`` on the compact outline (run r35), and the
integration notes list all ten for both outlines.

The existing bound of one core period from the reset ports stays for the
synchronizers. It cannot serve the ``cfg_`` outputs, because the 900 ps
output budget would be subtracted from it and leave 100 ps, less than the
cells of the path (187.4 to 227.5 ps at SS in run r35). Hold from the
reset ports stays unchecked, as before. No other exception is added.

Crossings
~~~~~~~~~

The sign-off's crossing check finds crossings only into registers. With the
ECO the reset pins still reach no register but their synchronizers, so the
check passes with the released reset entry alone (run r16, and run r19 on the
routed ECO databases). The pins' new fan-out to the ten gates is no crossing,
since the gates drive output ports only. An entry for it matches nothing, and
the command is right to fail an entry that matches nothing, as it would an SDC
constraint that matches no object. The ECO configurations therefore carry no
such entry.

The gates' side, which the crossing check does not judge, is covered by our
own check and bounded by timing. ``make check-reset-fanout`` traces each reset
pin through the final database and requires that it reaches exactly the first
stages of its synchronizers and its domain's valid and ready ports. Its
known-bad database, with the record valid's gate moved to the control reset,
must fail it. Each pin's ``set_max_delay`` (above) bounds the fall at the
ports.

ECO flow and frozen targets
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The released sources stay as they are. The ECO's RTL, constraint and bench
changes are patches, applied to one copy of the sources that both ECO
configurations share. Each ECO configuration first rebuilds its release
database as ``make signoff`` does, and the ECO script reads it unchanged.

The new cells are placed on sites freed of fill, next to their port buffers,
and the root cells next to the pin's input buffer. Fill is put back around
them, and no other cell moves or is removed. Only the changed nets are routed
again, incrementally. The result takes the place of the release flow's last
database, so the final views, the hand-off and the own checks run on it as for
the releases.

Each ECO configuration has a frozen table that starts from its release layout
and keeps placement, pins, pin order, outline and clock tree. Its targets
were set before the first run. The frozen check counts no fill, so the fill
taken out and put back needs no exception.

===============  ======  ==============  ===================
figure           target  ``pau_eco``     ``pau_compact_eco``
===============  ======  ==============  ===================
cells moved      0       0               0
cells resized    0       0               0
cells added      60      29              26
nets rerouted    150     40              36
===============  ======  ==============  ===================

The measured columns are from the sign-off of the ECO layouts of release 1.5.1
(run r35), in which no cell was removed either. On the release outline the 29
cells are the 10 gates, 4 root cells and 15 chain buffers; on the compact
outline 12 chain buffers. The repair added none on either.

Verification
~~~~~~~~~~~~

The ECO's bench checks, on the ECO RTL, that each of the ten outputs is low in
the cycle its pin falls. Each output is driven high first (``cfg_bvalid``
with ``cfg_bready`` low, ``cfg_rvalid`` with ``cfg_rready`` low, ``cfg_irq``
with an event pending, each stream stalled with data waiting). The check runs
for each reset alone and for both together, at the minimum length, in
mid-traffic and from a random start state, and from time zero at power-up
with the clocks stopped. An access in the first cycle after each reset ends
is checked as well.

The released RTL is a sign-off fault of the ECO configurations, on which the
new checks must fail. The design review's three hazards stay faults there as
well. Mutants and coverage run on the ECO RTL. The four-state reset check
also runs on each ECO layout's final netlist, and the release netlist, which
has no gates, must fail it.

The ECO configurations have locked limits of their own names, equal to those
of their release configurations.

Timed simulation
~~~~~~~~~~~~~~~~

The outputs' falls rest on bounds that no clock times, so they are also
simulated with delays. The final netlists of ``pau_eco``, ``pau_compact_eco``
and ``pau_fast`` run with an SDF that the router writes from the sign-off's own
SS and FF parasitics, the maximum delays at SS and the minimum at FF, with every
timing check on. Two benches run at each corner:

* The reset_ports test of the ECO's bench. Each gated output must fall within
  one period of its domain's clock from its pin, the bound of the constraints
  (1,000 and 2,000 ps, or 909 and 1,818 ps for the speed grade), instead of the
  10 ps of the simulation without delays. Every other check of the test holds
  as before. The bench reads the outputs and drives the inputs 625 ps after
  each rising edge at the ports, after the latest output at SS (572 ps on
  ``pau_fast``, run r28) and before the tightest input budget ends
  (``rec_tready``, 400 ps after a mean clock arrival of about 282 ps).
  The frame number counter's 32 flops, which have no reset and start unknown
  in the simulation, load 0 while the power-up reset lasts.
* A scan shift through all eight chains in which ``scan_en`` changes only
  with the clocks stopped, exactly one core period before the next edge, the
  bound of the constraints. A pattern is loaded and checked, two functional
  edges are taken with ``scan_en`` low, and a second pattern follows.

No timing check may fire, except at the first stage of each reset
synchronizer, whose checks are taken out of the simulation's copy of the SDF
because its D pin is asynchronous by design. The memories' models have no
timing, so their paths and checks act at their pins. The release netlist with
its own SDF, a gate slowed past its bound, an ECO netlist with a core gate on
the control reset, and ``scan_en`` changed 50 ps before the edge must each
fail.

Transfers between the clocks
----------------------------

The two clocks are synchronous, so signals between them are plain timed
paths:

* The core reads the committed set, the committed-valid bit and the enable bit
  directly.
* The control side reads the frame and scene counts directly from core
  registers.
* Each core event (frame done, scene change, pixel framing error, reference
  framing error) is a pulse held for two core cycles, which exactly one
  control edge samples.

A core reset that cuts an event pulse short may lose that event. A control
reset loses the events that arrive during it. Neither can set an interrupt bit
twice.

Modes and scan
--------------

The block has two modes, ``func`` and ``shift``. In ``shift`` the tester drives
both clock ports at 100 MHz (10 ns period) and holds ``scan_en`` at 1, which
opens every clock gate through its test enable. In ``func``, ``scan_en`` is 0.

Every flop is replaced by a scan flop and stitched into one of 8 chains
(``scan_in[7:0]`` to ``scan_out[7:0]``). Chains 0 to 6 hold the core flops and
chain 7 the control flops, so each chain stays within one clock domain. The
core chains are balanced by register count. At the first placement (16 lanes)
they held 1,135 flops each and the control chain 581, so a full load took 1,135
shift cycles (11.4 us at 100 MHz). On the signed-off netlist the shift
simulation passes through all 8 chains in 2,714 shift cycles (run r12). No
chain ends on the first stage of a synchronizer. The tester holds both reset pins inactive during shift. The scan
ports stand in the RTL from the start with ``scan_out`` tied low, and the
chains are stitched by location after the first placement.

Clock gates use the kit's ``ICGx1`` cell behind ``pau_clock_gate``. They gate
the decimator, block register, activity, decision, configuration and record
FIFO registers.

Clocks
------

=============  ======  ===========================  ==========  ====
clock          period  setup / hold uncertainty     insertion   skew
=============  ======  ===========================  ==========  ====
``clk_core``   1.0 ns  30 / 10 ps                   <= 350 ps   80 ps
``clk_ctrl``   2.0 ns  60 / 10 ps                   <= 420 ps   80 ps
=============  ======  ===========================  ==========  ====

The chip divides ``clk_ctrl`` from ``clk_core`` and delivers both with rising
edges aligned. Both clocks are created on their ports with aligned waveforms
and timed as synchronous. Apart from the two reset pins, there is no
asynchronous crossing in the block.

Paths between the clocks see the skew of two separate trees. We build both
trees to one latency target, about 320 ps at SS, and hold the skew between
the two clocks' registers to 80 ps at SS and FF, as within each clock. At
320 ps the core tree keeps 30 ps below its 350 ps cap.

The trees are built from the floorplan:

* The core clock enters at the middle of the south edge, with ``clk_ctrl``
  and the resets beside it. Trunk nets, which reach no register, route on M6
  and M7, and clock wires are estimated with M5's resistance.
* Each clock gate is moved to the middle of the registers it clocks before
  the tree is built.
* The memories' clock pins hang on the ungated register tree, each on a short
  branch of its own that starts at the level whose arrival plus the branch
  comes nearest the registers' mean.
* The control registers sit near the clock pins, so their tree alone would
  arrive about 70 ps early. Buffers at its root bring its mean to the core's.

Sign-off on the released layout (run r12) gives a mean arrival of 283 ps at SS
and 36 ps of skew. The project's own clock check on the same layout (run r12)
measures the insertion delay of every register of each clock:

=============  ================  =====  ================  =====
clock          SS insertion      skew   FF insertion      skew
=============  ================  =====  ================  =====
``clk_core``   245.9 to 310.1    64.1   144.3 to 187.8    43.5
``clk_ctrl``   273.5 to 295.2    21.7   156.0 to 167.9    11.9
between them                     64.1                     43.5
=============  ================  =====  ================  =====

All figures are in ps, measured without derates, and lie within the 350 ps
and 420 ps caps and 80 ps of skew. The memories' clock pins arrive first and
set the earliest figures. With the 5% late derate the latest core clock pin
reads 325.6 ps, still under its cap.

The chip may deliver the two clock ports up to 30 ps apart. The constraints
add this 30 ps as inter-clock uncertainty on every path between the clocks, in
both directions and for setup and hold, on top of the capturing clock's own
uncertainty:

============================  =====  =====
path                          setup  hold
============================  =====  =====
``clk_core`` to ``clk_ctrl``  90 ps  40 ps
``clk_ctrl`` to ``clk_core``  60 ps  40 ps
============================  =====  =====

A path from ``clk_core`` to ``clk_ctrl``, or back, has one core period
(1.0 ns) less these amounts.

In ``shift`` both clocks run at 10 ns with the same uncertainties.

The chip times the block flat, where hold inside a block has read 4 to 6 ps
worse on this kit than in the block alone. The block therefore keeps every
hold path at FF at +10 ps or more on its own. The layout repairs hold to 14 ps
before routing and to 12 ps on the routed database, the extra 2 ps covering
the spread between the flow's extraction and sign-off's (run r11). The compact
derivative's routed database is repaired to 13 ps, since its first layout showed
a spread of 2.3 ps (run r13).

Transition limits
~~~~~~~~~~~~~~~~~

The constraints hold every pin of both clock networks, from the port to the register
and memory clock pins, to **80 ps**, and every other pin to **160 ps**, at every corner
and in both modes (``set_max_transition`` with ``-clock_path`` and ``-data_path`` on
``clk_core`` and ``clk_ctrl``, and on the design). Both are SS figures: at TT and FF the
same edges are faster. The figures come from the library's tables at SS, 0.63 V and
100 C, and from the uncertainties above, not from a layout; the tables are in the
Liberty transition tables document, which a script writes from the kit's files.

Each limit is the largest characterized slew point of the tables (5, 10, 20, 40, 80,
160 and 320 ps) that passes the disturbance test, and the tables are then read at it.

* *Disturbance.* A disturbance of a tenth of the supply on a node (coupling from a
  neighbour, or supply noise on top of the 3% static drop that the specification allows)
  moves the edge's threshold crossing by about a tenth of its full-swing time, the 10 to
  90% slew over 0.8: 10 ps at 80 ps, 20 ps at 160 ps, 40 ps at 320 ps. The flow has no
  crosstalk analysis, so that shift must fit inside the uncertainty the constraints keep.
  A clock edge moves launch against capture on a hold path, which keeps only the 10 ps
  hold uncertainty: 80 ps and no more. A data edge lengthens a setup path, which keeps the
  30 ps setup uncertainty: up to 240 ps, whose largest characterized point is 160 ps.
* *Tables.* The timer reads each pin's real slew, so the tables must show that the limit
  hides no large term and stays where they are characterized. With the clock edge at
  80 ps, the flops' clock-to-output delay is 10.6 ps longer than with a 20 ps edge and the
  clock gate's 9.2 ps, about the hold uncertainty; their hold requirement rises by
  12.6 ps with it, so on a hold path whose ends see like edges the two nearly cancel. At
  160 ps the clock-to-output growth would be 18.5 ps. With a data edge at 160 ps the
  setup requirement is at most 19.4 ps over its value at 40 ps (the scan enable of
  ``SDFHx1``), inside the 30 ps setup uncertainty; at 320 ps it would be 33.2 ps, beyond
  it, and 320 ps is the tables' last point, past which the timer extrapolates. The
  minimum pulse width at the clock pins equals the slew above 40 ps, 80.6 ps at the
  limit, far under the 500 ps phase.

So the clock limit is 80 ps and the data limit 160 ps, 8% and 16% of the core period. The sign-off
holds the register clock pins to 60 ps at TT; the tree buffers' output slew is 1.35 to
1.52 times larger at SS than at TT, so a tree within 80 ps at SS stays within about 59 ps
at TT, inside that bar.

``pau_fast`` at 909 ps takes the same figures: both tests rest on the uncertainties (the
same 30 and 10 ps) and the tables, not on the period. Its phases of 454.5 ps are still
5.7 clock edges long, and the setup growth at 160 ps is 2.1% of its period against 1.9%.
The control clock (2.0 ns) and scan shift (10 ns) take them too, on the same trees.

The net from each clock port to its first buffer takes its slew from the chip's driver,
which the constraints model as a ``BUFx2`` with 10 fF of the chip's wire. The block puts
its first clock buffer at the pin, so that this net carries only the pin's load; the
chip's clock driver is an integration requirement (the interface specification, Clocks).
The layout flow repairs the routed database to these limits (a 25% margin on the data
nets), and the own clock check judges every clock network pin against the clock limit
read from the constraints, at SS and FF in both modes.

Floorplan
---------

The outline is a rectangle of width to height 3:2 at 46% starting
utilization. The utilization counts cells and macros over the core, and the
core sits 2.16 um inside the die on every side (8 rows, 40 sites). The macro
area is fixed by the kit:

================================  =====  ===============  ============
macro                             count  size (um)        area (um2)
================================  =====  ===============  ============
``fakeram_256x128``               9      16.72 x 84.00    12,640.3
``fakeregfile_128x64``            1      8.36 x 33.60     280.9
**macros**                        10                      **12,921.2**
================================  =====  ===============  ============

The core area is ``A = (A_cells + 12,921) / 0.46``. The die width Wd then
solves ``(Wd - 4.32) (Wd / 1.5 - 4.32) = A``, and the core is rounded up to
whole sites (0.054 um) and rows (0.270 um).

The RTL was frozen at commit 800a719 with LANES = 20, and the outline was
frozen with it:

=========================================  ======================================
quantity                                   value
=========================================  ======================================
standard-cell area A_cells                 4,987.5 um2 (run r02)
core area A                                ``(A_cells + 12,921) / 0.46``
core                                       242.784 x 160.65 um (39,003.2 um2)
die                                        247.104 x 164.97 um (40,764.7 um2)
starting utilization                       45.9%
width to height                            1.498
=========================================  ======================================

The plan's estimate was about 8,000 um2 of cells and a die near 267 by 178 um.
The first synthesis at 16 lanes (run r01) gave 4,600.5 um2 and a core of
240.14 by 158.76 um. The core is rounded up to whole sites and rows, so the
frozen outline's utilization comes out just below 46%.

The floorplan step keeps the frozen die for every later netlist, and prints the
outline that the rule would give. The frame numbers (Frame numbers and the
reference-present rule) and the logic added since the freeze put the starting
utilization in the frozen die above 46%, within the floorplan check's half a
percent.

The macro row sets a lower limit on the width:

==================================================  ===========
part of the row                                     width
==================================================  ===========
nine macros of 16.72 um                             150.48 um
four pin channels of 16 um between facing pairs     64.00 um
four gaps of 1.08 um between pairs back to back     4.32 um
**row**                                             **218.80 um**
==================================================  ===========

A core of that width needs about 1,600 um2 of cells at 46%, well below any
synthesis so far. At the 20-lane outline the row ends about 24 um short of the
core's east edge, which leaves the history macro, the last in the row and
without a partner, room for its pins to face east. The row is 84 um high, and
the height below it is the array's.

Placement follows the data flow:

* The nine 256x128 macros stand in one row along the north edge, their tops
  under the core edge, west to east: the current buffer, the reference ring,
  then the history. Their pins lie on one long edge on M4. Even places are
  mirrored (FN, pins east) and odd places are not (N, pins west), so read
  data leaves at the south end of each pin edge and each pair faces a shared
  pin channel. Soft blockages keep logic out of the channels and leave room
  for repair buffers.
* The two-port macro stands on the west edge, its top 30.24 um below the
  macro row, mirrored so that its pins face the decimator.
* The window network lies directly below the ring, the lanes in a row below it
  across the ring's width, and the compare tree at the middle of the lane row.
* The decision unit and the record FIFO lie east of the lanes, and the
  configuration unit in the south near its pins.

Pins follow the same flow. Pins on the north and south edges are on M5, and
those on the east and west edges on M4.

=================================  ======  ====  =====================================
interface                          side    pins  position
=================================  ======  ====  =====================================
``pix_``                           west    68
``ref_``                           north   140   over the ring
``dec_``                           north   140   over the current buffer, beside the
                                                 decimator
``rec_``                           east    67
clocks, resets, ``scan_en``        south   5     middle of the edge, ``clk_core`` at
                                                 the centre
``cfg_``                           south   107   a 40 um span east of the clocks
scan chains                        south   16    at the middle of each chain's strip
=================================  ======  ====  =====================================

Compact derivative
~~~~~~~~~~~~~~~~~~

A second configuration takes the same RTL into a die sized by the same rule at 60%
starting utilization: ``A = (A_cells + 12,921) / 0.60`` gives a core of
212.706 x 140.4 um and a die of 217.026 x 144.72 um (31,408 um2). The row of the
table above needs 218.80 um, 6.1 um more than that core. The macros obstruct M1 to
M4 only, so wires from their pins need a channel only to reach M5, and the compact
outline narrows every pin channel to 10.8 um: four between facing pairs and one east
of the history macro, 14.7 um remaining east of the row. Under the row 54 um of
logic height remain, too little for the two-port macro's 30.24 um gap, so it moves
to the core's south-west corner, its pins still facing the decimator. Pins keep
their sides, but each interface stands as one group on its edge, handshake signals
first and each bus in bit order from its west or south end: reference and
decimated lines over their memories, pixels above the two-port macro, records
beside the logic under the row, configuration east of the clocks. Run r13 records
the attempts that led to this floorplan.

Power grid and IR drop
----------------------

Signals route on M1 to M7, and M8 and M9 carry only power. The grid runs from
the M1 and M2 rails through straps on M5 to M7 to a mesh on M8 and M9, which
holds the block's supply pins on M9.

===============  ========  ========  ==========================================
layer            width     pitch     use
===============  ========  ========  ==========================================
M1, M2           0.018 um  rows      cell rails
M5               0.12 um   10.8 um   straps over the cells
M5 over macros   0.312 um  2.16 um   straps across each macro's M4 supply pins
M6               0.288 um  5.4 um    straps
M7               0.544 um  10.8 um   straps, one of each rail over the
                                     two-port macro
M8               2.0 um    6.25 um   mesh, the layer's widest strap
M9               2.0 um    6.25 um   mesh and supply pins
===============  ========  ========  ==========================================

Pitches are per rail. M9 is held to 2.0 um because the DRC deck allows no
wider strap on it, although the technology LEF sets no limit. The first grid
had M8 and M9 straps of 1.6 um on a 25 um pitch, M7 on 21.6 um and the macro
straps on 4.32 um. In the first whole sign-off it gave a drop of 18.0% on VDD
and 11.0% on VSS, worst at the two-port macro, which is 8.4 um wide and drew
its current through one or two straps of each rail. The grid above is the
result of that run (run r04).

The static drop is at most 3% per rail at SS, which is 18.9 mV on each of VDD
and VSS. The macros count 5 mW for each 256x128 and 3 mW for the two-port,
48 mW in all, and the cells count the power of the sustained workload's
activity.

The macro row is the dense part. Its 45 mW over the row's 218.8 by 84 um is
about 2.4 W/mm2, or 6.1 mW (9.7 mA) for every 50 by 50 um. We assume the chip's
bumps on a 50 um pitch per rail, each landing on the M9 straps under its pad,
and analyse the drop with those feed points. Sign-off places 15 bumps a rail
over the die (five columns by three rows, 50 um apart), the VSS rows half a
pitch above the VDD rows and 12.5 um east of them. The M9 straps run at
6.25 um a rail, so every 16 um pad covers two or three straps of its rail
wherever the chip's pads fall, and sign-off feeds each of them at nine points
along the pad. With these feeds the farthest point of the die lies about 52 um
from the centre of a VDD bump and 56 um from the centre of a VSS bump, both at
corners of the die. The block is flat, and the bumps feed it directly, so the
whole 3% is the block's.

We plan the 18.9 mV as follows. Sign-off checks only the total.

=========================================  ======
part of the grid                           budget
=========================================  ======
M8 and M9 mesh from the bump               6 mV
M5 to M7 straps and via stacks             6 mV
M1 and M2 rails to the cells               5 mV
margin                                     1.9 mV
=========================================  ======

Run r12 measured 92.2 mW on the sustained workload, 79.0 mW of it in the
macros, where the plan counted 48 mW. The macros' figure includes their own
Liberty power on top of the 5 mW and 3 mW. The static drop came out at 2.28%
on VDD and 1.79% on VSS.

Throughput
----------

At 20 lanes a block takes 17 dy x 4 passes = 68 passes of 8 cycles, 544
cycles. A 2560x1440 frame has 3,600 blocks:

=========================================  ============================
quantity                                   value
=========================================  ============================
cycles a frame, pass schedule              3,600 x 544 = 1,958,400
frame boundaries                           about 30 cycles
block rate measured by the workload        546 cycles a block (run r02)
frame time at 1.0 GHz                      3,600 x 546 cycles = 1.97 ms
required at 240 frames/s                   4.17 ms
margin                                     53%
=========================================  ============================

The plan started at 16 lanes, 680 cycles a block and 2.45 ms a frame, which
already met the requirement with 41% to spare. Lane counts scale as follows:

=====  =================  ================  ======================
LANES  passes per block   cycles per block  frame at 2560x1440
=====  =================  ================  ======================
12     102                816               2.94 ms
16     85                 680               2.45 ms
20     68                 544               1.96 ms
=====  =================  ================  ======================

The search is the slow stage. At one beat a cycle a full frame of pixels
takes 460,800 cycles. A block row of pixels (32 lines) takes 10,240 cycles
plus about 800 for the read-back of its eight quarter lines, about 11,000
cycles against 43,520 cycles to search a block row of 80 blocks. At 240
frames/s the source delivers a block row every 92,600 cycles, so the search
keeps pace with the source and the decimator stays at most one row ahead.

The sustained workload measures the block rate as ``block_cycles``, the mean
cycles a block over a frame in which no input waits.

Sizing
------

The plan estimated about 45,000 synthesized cells at 16 lanes. The 50,000-cell
figure counts cells as placed, with the tree and hold buffers. About 1,400
macro input pins need 50 ps of hold each, so hold repair alone may add 4,000
to 7,000 buffers. We count cells at the first synthesis, measure the growth on
a trial run through placement, clock tree and hold repair, and then set LANES
to the allowed value whose placed count comes nearest 50,000. The outline is
derived from that area.

The trial (run r02) gave:

=============================  ============  ======  ======
stage                          plan, 16      16      20
=============================  ============  ======  ======
synthesized cells              about 45,000  28,448  31,007
registers                                    8,526   8,955
after placement and repair                   30,603  33,392
after the clock tree                         31,319  33,945
after setup and hold repair    about 50,000  36,735  39,565
=============================  ============  ======  ======

Neither count reaches 50,000, so LANES is 20, the allowed value nearest. We
add no logic to reach a size. The trial's clock tree did not yet hang the
macros' clock pins on the register tree, so its hold count is high. With the
tree built from the floorplan, the routed runs at 20 lanes placed about
38,000 cells. Hold repair to the chip's 10 ps at FF (run r11) added about 1,500
delay cells, and the released layout (run r12) places 39,503.

The decimator and current buffer came out above their share of the plan in
unit trials (about 6,500 cells against 4,000). About 2,100 of these are
inverters behind flops, because the kit's only flops with a scan twin have an
inverted output, and the plan's sizing did not count them.

SLVT cells are at most 28% of the cells. The first placement used 2.2% and
the released layout uses 1.40% (run r12). LVT is the main flavour.

Speed grade at 1.1 GHz
----------------------

The chip's fast bin runs every encoder core at 1.1 GHz, so the block is closed
again at that clock. Configuration ``pau_fast`` is the design of the reset ECO
(the frozen RTL with the ECO's RTL patch, 20 lanes, and the ECO's test patch)
laid out again for a 909 ps core clock. It fills the same slot of the chip as
the release outline, so that a chip can take either layout without a change to
its floorplan. The RTL is unchanged, and the 10-cycle bound is counted in
cycles, so it holds as before.

What is fixed
~~~~~~~~~~~~~

=============  ========  ===========================  ==========  ====
clock          period    setup / hold uncertainty     insertion   skew
=============  ========  ===========================  ==========  ====
``clk_core``   909 ps    30 / 10 ps                   <= 350 ps   80 ps
``clk_ctrl``   1,818 ps  60 / 10 ps                   <= 420 ps   80 ps
=============  ========  ===========================  ==========  ====

The chip still divides ``clk_ctrl`` from ``clk_core`` with rising edges
aligned, and scan shift stays at 100 MHz on both clocks. Every other target
keeps its value in ps from 1.0 GHz and is not scaled: 5% OCV, hold at FF of at
least +10 ps for the chip, the insertion and skew limits above, the port
budgets (450, 550, 550, 400 and 900 ps, which are the partners' delays), the
static drop of 3% per rail, SLVT at most 28% of cells and signals on M1 to M7.
The same memory accesses a cycle draw 10% more power at 1.1 GHz, so the drop
analysis counts 5.5 mW for each 256x128 macro and 3.3 mW for the two-port.

The slot fixes the following:

* the release outline, a die of 247.104 x 164.97 um,
* every pin at its release rectangle, layer, edge and order,
* the power grid and the bump rule, and with them the feed points,
* the mean clock arrival at the port registers (see Clock balance below).

The sign-off's frozen table for ``pau_fast`` starts from the release's final
DEF and keeps pins, pin order and outline, with no exception. No footprint
script of our own repeats it (the design review, case G5).

The reset bounds follow the periods (the design review, case G4). Each reset
pin and ``scan_en`` get 909 ps to their synchronizers and scan flops, and each
reset pin gets one period of its domain's clock plus the output budget to its
gated outputs:

==============  ==========================  ======  ======  =========
pin             outputs                     period  budget  max delay
==============  ==========================  ======  ======  =========
``rst_core_n``  ``pix_tready``              909     450     1359
``rst_core_n``  ``ref_tready``,             909     550     1459
                ``dec_tvalid``
``rst_core_n``  ``rec_tvalid``              909     400     1309
``rst_ctrl_n``  the six ``cfg_`` outputs    1818    900     2718
==============  ==========================  ======  ======  =========

The throughput goal divides by 1,100,000 cycles a ms,
``frame_ms = bench_block_cycles x 3600 / 1,100,000``. At the workload's 546
cycles a block (run r24) a 2560x1440 frame takes 1.787 ms against the 4.17 ms
of 240 frames/s (the design review, case G3).

How it is built
~~~~~~~~~~~~~~~

The grade uses the releases' scripts. Its own settings stand in
``flow/grade_fast.tcl``, which every stage reads after the release settings,
and its constraints are a patch over the ECO's copy
(``fast/constraints.patch``), which ``make fast-src`` applies into
``build/fast_src``. Synthesis runs at 909 ps with the uncertainty and derates
of sign-off, so that the netlist is restructured for the new clock and not
only resized. The floorplan takes the die as frozen, and
``flow/pins_release.tcl`` copies every pin from the release's placed DEF,
which make builds first. Every setting that the grade adds is off for the
release layouts, which keep their database hashes (run r23).

Budgets at 909 ps
~~~~~~~~~~~~~~~~~

Derates scale delays and not the period, so every core path and every path
between the clocks loses the 91 ps by which the core period shrinks, and a
path within the control clock loses 182 ps. Taking these from the release's
slacks (run r12) gave the estimates below. The table also gives what the first
``pau_fast`` placement and layout measured (run r20) and what the final layout
measures (run r24).

===================================  ======  ========  =========  ==========  ======
path class                           r12     estimate  r20 place  r20 layout  r24
===================================  ======  ========  =========  ==========  ======
``ref_`` inputs into the ring        +40.0   -51       +7.6       +8.8        +33.3
``dec_tready`` to the output gate    +82.4   -9        above +30  +6.4        +30.5
``pix_`` inputs                      +129.2  +38       above +30              +29.8
``rec_`` inputs                      +128.8  +38       above +30              +60.0
``dec_`` outputs                     +169.7  +79       +26.6                  +61.6
``cfg_`` inputs (1,818 ps)           +697.0  +515      above +30              +522.9
compare tree internal                +123.4  +32       above +30              +65.9
window register to lane registers    +176.6  +86       above +30              +86.0
window network internal                                above +30              +72.4
window network into the lanes                          above +30              +56.1
``u_activity`` internal              > +40             -23.6      +25.7       +26.7
ring internal                                          above +30              +27.7
ring to search control                                 +2.4                   +161.2
===================================  ======  ========  =========  ==========  ======

All figures are setup slack at SS in ps. The r20 placement had ideal clocks
and placement parasitics, and its report lists only the classes within 30 ps
of a miss. The r20 layout column gives the sign-off's figures for the three
classes that run reported. The r24 column is the flow's extraction of the
final layout, which reads a few ps off the sign-off's (see What binds), except
for ``cfg_``, which is the sign-off's. Its window register row is the last
stage of the ring route in the hand-off path report. At 1.0 GHz the internal
paths outside the window network and compare tree were known only to lie
above +40 ps (run r12).

The ``ref_`` and ``dec_tready`` classes did better on the first layout than
estimated, but two faults showed there (run r20):

* Hold repair had put 82 ps of delay cells (``HB3xp67`` and ``HB1xp67``) on
  the D pin of a ring input register, which the ``ref_tvalid`` enable shares
  with the data bit. The cells that ``ref_tdata`` needs at FF also slowed the
  enable at SS.
* Hold at FF read +9.97 ps on ``ref_tdata[30]`` into the ring in sign-off,
  under the 10 ps kept for the chip, where the flow's extraction read 2.6 ps
  more.

How it closes
~~~~~~~~~~~~~

Each ``ref_tdata`` bit gets a delay cell (``HB4xp67``) of its own, placed in
front of its loads, while the ``BUFx2`` port buffer still drives the wire down
the memory channel. Hold at FF is then met on the data branch alone, and the
repair puts no cell on the D pins that the enable reaches (run r21). Making
the port buffer itself the delay cell also met hold, but the ``HB4xp67`` then
drove the 11.7 fF wire in 168 ps and left ``ref_tdata`` at +11.7 ps of setup.

The clock gate of the 138 decimated output registers samples its enable,
which ``dec_tready`` drives, at its own clock pin. The tree puts that pin
about 140 ps ahead of its registers' mean, because the registers spread some
100 um down the channel, while the port budget counts from the mean (run
r22). Four layouts of the gate were tried in run r22:

=======  ===========  ==================================================
attempt  setup at SS  change
=======  ===========  ==================================================
a        -3.7 ps      the gate alone beside the port buffer
b        +10.5 ps     one ``BUFx4`` ahead of the gate's clock pin
c        +5.9 ps      the gate and the 11 cells of its enable logic at
                      the port buffer
d        +33.4 ps     as c, with one ``BUFx2`` ahead of the gate (about
                      12 ps)
=======  ===========  ==================================================

Attempt b clocked the gate's registers 32 ps later, beyond the 20 ps that we
allow for useful skew (below), and moved the port registers' mean 15.1 ps
late (run r22), so it was dropped. Attempt d is the grade's setting. With it
the worst path at SS moved into ``u_activity``.

The gate does not stay at the port buffer. The tree builder places every
movable clock gate again as a node of its tree, and it puts this one 58 um
down the channel, beside the root of its own subtree, while the enable's logic
stays at the buffer (run r27). The enable then crosses that distance once,
through one ``BUFx6f``, and meets by 39.5 ps at SS, 6.1 ps above the worst
path, which does not pass through the gate (run r25). Held at the buffer, the
gate gained 19.5 ps on its enable at the tree step, but the core tree came
out about 24 ps later and the port registers' mean missed its target by
25.7 ps, which the clock balance below cannot take back. We leave the gate
where the builder puts it.

Useful skew at the port registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The sign-off's clocks check holds every register on a port path within 5% of
the period of the mean arrival, 45.5 ps at 909 ps, and release 1.0 already
uses about 24 ps of that (run r12). The tree's delay at FF is about 0.6 of its
delay at SS (166.3 against 281.5 ps at the core port registers, run r20), so
each ps of later capture at SS costs about 0.6 ps of input hold at FF. In
release 1.0 ``pix_`` and ``ref_`` kept only 3.3 and 3.6 ps above the chip's
10 ps there (run r12). We therefore count on no more than 20 ps of useful
skew at the port registers and check input hold at FF again after any (the
design review, case G1).

The grade uses one such skew, the ``BUFx2`` of about 12 ps ahead of the
decimated output gate. On the final layout the sign-off's clocks check finds
every core port register within 24.1 ps of the mean at SS, the farthest a
decimated output register behind that buffer, and within 17.5 ps at FF. Input
hold at FF is +13.8 ps on ``ref_``, +19.1 ps on ``pix_`` and +32.4 ps on
``dec_tready`` (run r24), against +13.6, +13.3 and +37.7 ps in release 1.0
(run r12).

Clock balance
~~~~~~~~~~~~~

The chip balances the partners' clocks to the block's mean clock arrival at
its port registers, which the port budgets count from, so a layout in the same
slot must keep that mean (the design review, case G2). The mean arrival at the
port registers of each clock stays within 10 ps of release 1.0's at SS and at
FF. The project's clock check (``make check-clock``) measures it midway
between early and late, without derates, and judges it on ``pau`` and
``pau_fast``. A known-bad reference 15 ps later than release 1.0's must fail
it.

=============  =========  ==============  ==============
clock          port       release 1.0     ``pau_fast``
               registers  SS / FF (r20)   SS / FF (r24)
=============  =========  ==============  ==============
``clk_core``   534        281.5 / 166.3   283.3 / 168.5
``clk_ctrl``   95         284.1 / 163.9   291.9 / 164.7
=============  =========  ==============  ==============

All figures are in ps. Release 1.0's were measured in run r20 on its own
database, that of run r12. With the release's tree settings the grade's mean
moved by +15 and -12 ps from one layout to the next, so the flow sets it in
two steps (run r23):

* The tree step adds a delay buffer at the core root, at least one, until its
  own estimate of the port registers' mean (both corners loaded, placement
  parasitics) reaches the same estimate on the release layout, 234.1 ps. That
  alone left the core 10.0 ps late at SS, because from estimate to routed
  wires the mean moved about 10 ps otherwise than on the release.
* The ECO round measures the mean again on the routed extraction and gives the
  root buffer the size, from ``BUFx2`` to ``BUFx16f``, whose mean comes nearest
  the routed release figure of 228.4 ps. Adding or removing a whole buffer
  there moved the mean by about 20 ps and failed (-12.4 ps).

The control tree follows the core's mean through the release's own matching
step. Before the gate buffer of attempt d the grade read -1.8 and -0.3 ps
against release 1.0 (core, SS and FF) and +7.8 and +0.9 ps (control), and with
it +1.8, +2.2, +7.8 and +0.8 ps (run r23). The final layout reads the same
(run r24).

ECO round margins
~~~~~~~~~~~~~~~~~

The first layout showed a spread of 2.6 ps between the flow's extraction and
the sign-off's (run r20), more than the 2 ps that the release allows for. The
grade's ECO round therefore repairs hold at FF to 13 ps, the chip's 10 ps and
3 ps of spread, as the compact derivative does. At the memories' inputs,
behind their long clock branches, sign-off read up to 5.5 ps less than the
flow (8.2 against 13.7 ps on a current buffer's write data pin, run r23), so
the round keeps 16 ps there. The memories' clock pins carry that margin as
their hold uncertainty during the repair.

The round runs up to twice. The first round put in 861 hold cells, which moved
enough of the design that three ends fell back under the margin, and the
second, which starts from the first round's extraction, put in 64 (run r23).
On the final layout sign-off reads +13.2 ps of hold at FF (run r24).

SLVT budget
~~~~~~~~~~~

On the final layout an SLVT cell leaks 56.91 nW at SS, 5.3 times the
10.70 nW of an LVT cell (run r24). A share s of SLVT cells therefore
multiplies the standard cells' leakage by 1 + 4.3 s against an all-LVT
layout. For the final layout's 40,687 standard cells:

==========  ==================  ===========================
SLVT share  cells' leakage      added to the all-LVT figure
==========  ==================  ===========================
0%          435 uW
8%          586 uW              150 uW, 35%
28%         962 uW              526 uW, 121%
==========  ==================  ===========================

The memories add about 1,289 uW, an estimate from their typical-only views.
At 8% the SLVT cells thus add under a tenth to the block's leakage, while the
specification's 28% would add about 30%. The grade's own budget is 8% of
cells, which its area check holds. The final layout uses 3.03% (1,234 of
40,687 cells, 2.04% of the cell area), with 70.2 uW of SLVT leakage in a block
total of 1,781 uW at SS (run r24).

What binds
~~~~~~~~~~

The final layout meets every target with the worst setup path at SS inside
``u_activity``, at +33.4 ps in sign-off (run r24). The flow's extraction
reads the classes near it a few ps lower (``u_activity`` internal +26.7 ps,
ring internal +27.7 ps, ``pix_`` inputs +29.8 ps, ``dec_tready`` +30.5 ps),
and sign-off reads the worst ``pix_`` and ``dec_tready`` paths at +39.5 ps.
The ``pix_`` inputs are now bound by the same kind of path as ``dec_tready``
was, ``pix_tvalid`` into the enable of a clock gate in the skid buffer. Hold
at FF is +13.2 ps in sign-off and +13.8 ps on the flow's extraction. Nothing
is pending for the grade, so it needs no RTL change.

Verification
------------

A reference model in Python implements decimation, search, activity and
decision as written here. It writes the stimulus and the expected ``dec_``
beats and records of each committed test case. The top-level testbench is
self-checking, drives the block from those cases, acts as the memory agent,
and compares every ``dec_`` beat and record. Its runs:

==============  ==============================================================
run             content
==============  ==============================================================
``workload``    sustained workload, prints ``FIGURE block_cycles`` over a frame
                in which no input waits, and gives the activity for power
``stalls``      random stalls on every stream
``resets``      first a core reset after frame 1 is out whole and before any
                beat of its reference is taken, so the agent offers the stale
                frame ahead of the fresh one, then each reset alone in
                mid-traffic and in mid-reference, control resets at several
                offsets into a write, both together, and an access in the
                first cycle after each, all at the minimum length
``commit_sof``  a commit taking effect at the edge of a frame start
``rec_stall``   ``rec_tready`` held low across frame ends
``geometry``    a geometry change and a frame without a reference
``hd1080``      a padded last block row
``full_width``  80 blocks a row and the ends of the dx range
``cut_pix``     early start of frame and length error on ``pix_``, a cut
                frame with no complete row, then three one-beat frames after a
                core reset
``ref_break``   a reference broken after 20 lines, then a broken reference
                whose request queue entry is reused
``static``      static counts and flags over five frames
``edges``       best candidates exactly at the left picture edge, at widths
                192 and 384
==============  ==============================================================

The tests patch of the bench checks the three number fields of every frame
against a mirror of the frame number counter, and adds eight stale-frame tests
and ``ref_sof``, each run beside one of the runs above (Finding the reference).
Every run of the bench takes ``+tag_kept``, with which its mirrors follow a
counter that no reset restarts.

================  ==============  ================================================
test              with run        content
================  ==============  ================================================
``stale_held``    ``commit_sof``  ``dec_`` held low at the end of the first frame
                                  after power-up and after a core reset, while the
                                  next frame, which asks for it, starts
``stale_both``    ``commit_sof``  the agent keeps a frame through both resets, and
                                  the next frame must be searched against its own
                                  previous frame
``stale_corner``  ``commit_sof``  the same with a kept frame whose first ``dec_``
                                  word equals that of the first frame after the
                                  resets (a flat top left corner)
``stale_ctrl``    ``geometry``    the same through a control reset alone
``stale_wrap``    ``rec_stall``   256 core resets, each followed by a whole frame
                                  that nothing asks for, then a request for the
                                  last one, whose tag a kept frame also has with
                                  another number
``stale_place``   ``static``      frames kept through a control reset ahead of
                                  the requested one, and the ring's rate while it
                                  drops them
``stale_many``    ``edges``       514 frames that nothing asks for, a control
                                  reset, and a request for the frame after it
``stale_lap``     ``cut_pix``     a frame kept through a core reset 256 tags back,
                                  with the first ``dec_`` word of the requested
                                  one (255 one-beat frames advance the tag)
``stale_upper``   ``static``      copies of the reference whose number differs in
                                  one upper byte, offered ahead of it, and a start
                                  of frame on a number field with the wrong byte
``ref_sof``       ``ref_break``   stored frames with a second start of frame, on
                                  quarter line 1 word 0 and on quarter line 2 word
                                  0: each reference breaks and the next frame is
                                  searched against its own previous frame
================  ==============  ================================================

With the ring's tag check removed in a copy of the RTL, the ``resets`` run
fails at record 9, so its first phase does catch a stale reference.

The search unit has its own bench at ``pau_search``'s ports, which checks
every block against a golden search and prints ``FIGURE search_latency``,
the largest distance from a pass's last read address to its best-register
write.

Sign-off runs the benches with coverage and a mutant check. In run r12 they
covered 99.4% of lines and 98.3% of branches, and the mutant check caught 27
of 30 mutants in the ``all`` draw and 18 of 20 in the ``control`` draw. The
survivors are taken apart in run r07. The design review's three hazards (the
10-cycle bound, the reference tag and the cut frame's record credit) are
sign-off faults, each of which must fail the bench (run r08).

The project's own checks (``make own-checks``) cover the rest. They ran on the
released layout in run r12, and all of them passed:

================================  ==========================================
check                             result (run r12)
================================  ==========================================
scan shift through every chain    all 8 chains, 2,714 shift cycles
four-state after both resets      16 control outputs known for 400 cycles
clock insertion and skew          within 350 and 420 ps and 80 ps at SS and
                                  FF (see Clocks)
utilization and SLVT share        SLVT 1.40% of cells (limit 28%)
window and compare-tree paths     worst +123.4 ps at SS, 12.2 ps of its
                                  804.8 ps in wires
hold ends at FF (a report)        worst +9.6 ps on the flow's extraction,
                                  +12.3 ps in sign-off
================================  ==========================================

The path check reports the worst twenty paths through the window network and
the compare tree with wire and cell delay apart. Each check also has a
known-bad input on which it must fail (``make own-checks-faults``).

Status
------

Release 1.0 is signed off by run r12, which rebuilt the layout of run r11 from a
clean checkout and passed every check of the sign-off and its release bars,
with +40.0 ps of setup slack at SS, +12.3 ps of hold slack at FF and a static
drop of 2.28% on VDD and 1.79% on VSS. The RTL is frozen at commit 800a719
with LANES = 20. The die is 247.104 by 164.97 um (40,764.7 um2) and the core
242.784 by 160.65 um (39,003.2 um2), at 45.9% starting utilization and a
width to height of 1.498. The layout places 39,503 cells and draws 92.2 mW on
the sustained workload.

The reset ECO layouts exist for both outlines. Run r16 built ``pau_eco`` from
the release outline's database and ``pau_compact_eco`` from the compact
derivative's, adding 17 and 18 cells and moving, removing or resizing none.
Release 1.2 (run r18) rebuilt all four configurations from a clean checkout
with the same databases and figures, and left the ECO configurations open on a
crossing entry that matched nothing. Release 1.2.1 (run r19) dropped that
entry (Reset ECO, Crossings) and rebuilt the same four databases, which the
sign-off passes, the release bars of both ECO configurations included, with
every own check passing.

Release 1.5 changes the RTL for the first time since the freeze: the stream
positions and a frame tag counter without reset. The outlines stay frozen, and all five configurations
were laid out again from the new netlist in run r34, which signs off ``pau``,
``pau_compact``, ``pau_compact_eco`` and ``pau_fast``. ``pau_eco`` failed the
transition limit there at three pins of its core reset net. Release 1.5.1 gives
the reset ECO its buffer chains (Reset ECO, Logic), and run r35 laid both ECO
configurations out again on the unchanged release databases and signs off
``pau_eco`` and ``pau_compact_eco``. Release 1.6 replaces the stream positions with
frame numbers (Frame numbers and the reference-present rule), and run r36 laid all five
configurations out again from the new netlist in the frozen outlines and signs off all
five, every own check passing.

The speed grade ``pau_fast`` (Speed grade at 1.1 GHz) passes the whole
sign-off at 909 ps on its final layout (run r24), with +33.4 ps of setup slack
at SS, +13.2 ps of hold slack at FF and a static drop of 2.17% on VDD and
1.97% on VSS, in the release outline and at the release's pins. The layout
places 40,687 cells, 3.03% of them SLVT, and draws 101.5 mW on the sustained
workload. Its own checks passed, the clock balance against release 1.0
included. Release 1.3 (run r25) rebuilt it from a clean checkout to the same
database, with the four released databases unchanged, and it passed the
sign-off's release bars there.
