r36: frame numbers, release 1.6
===============================

Two faults of release 1.5's stream positions showed in both RTL configurations, with
and without the reset ECO:

* An extra start of frame inside a stored frame (``tuser[0]`` also set on a later beat,
  tag and data unchanged) broke that reference, as specified, but the ring also counted
  it as a place. Every later start then counted one place above the place in its
  request, no request matched again, and the block stopped until a core reset.
* After a core reset the ring knew the first frame sent whole only by its 8-bit tag and
  the signature of its first word. A frame that the agent kept from 256 tags earlier,
  with the same first word (a flat top left corner), was taken for it, and every later
  frame was searched against the frame 256 before it.

Both causes lie in what the stream carries: a count of starts cannot tell an extra start
from a new frame, and 8 bits of tag cannot tell a frame from one kept 256 tags earlier
when the agent may keep any number of frames. No check of the data can either, since a
letterbox makes the first lines of many frames equal.

Mend
----

Commit 078509a replaces the places with 32-bit frame numbers (the specification, Frame
numbers and the reference-present rule, Finding the reference):

* The decimator's counter without reset is 32 bits wide, and its low byte is the tag.
  The tag fields of quarter line 0 word 1 and quarter line 1 words 0 and 1 carry bits
  15:8, 23:16 and 31:24; every other beat carries the tag. Every quarter line has at
  least two words, so every frame has all three.
* A request carries the previous frame's number. The ring takes a start of frame with
  the requested tag on trial, writes its lines as usual and compares each number byte
  as it arrives. A differing byte marks a stale frame: the ring takes its lines back
  (the line count returns to the frame's first line), raises no event and drops beats
  to the next start of frame; a start of frame on that beat is examined again.
* The ring counts nothing on ``ref_``. The decimator's count of frames sent whole, the
  first frame's tag and signature, the places and the one-cycle wait of a start of
  frame in the ring's input register are gone.

Synthesis gives 17,796.7 um2 of cells against 17,801.0 and 9,146 registers against
9,189. A reference whose number bytes arrive damaged is dropped as a stale frame, and
the block waits for it as for any reference that never comes; on release 1.5 a tag
error on those beats broke the reference.

Tests
-----

The locked bench checks every ``dec_`` beat's tag field against the tag. The tests
patch changes that check for the three number fields of each frame, and one task of
the resets test, which read the agent's front frame from the tag field of its front
beat and now reads it from the frame's last beat. The check:
the bench counts each beat's place p in its frame from the start of frame, with the
frame's WBLK as committed when that start was taken, and expects bits 15:8 of the frame
number at p = 1, bits 23:16 at p = WBLK and bits 31:24 at p = WBLK + 1, the tag
elsewhere. The number is a 32-bit mirror of the counter at the frame's start, advanced
with the tag mirror at every start of frame taken on ``pix_``, plus an offset whose low
byte is the tag offset and whose upper bytes are learnt from the first frame whose
number fields are checked. Every beat is still compared in full. The locked bench must
check the same to pass on this RTL; on the RTL of release 1.5 the patched check fails
at ``dec_ beat 33 of case small`` and ``dec_ beat 129 of case workload``. The locked
full-frame bench likewise gets ``tests/frame.patch`` (frame f carries number f there,
every register starting at 0).

Three tests were added, each in one of the twelve runs:

===============  =============  =======================================================================
test             run            first failure on the RTL of release 1.5
===============  =============  =======================================================================
``ref_sof``      ``ref_break``  watchdog at cycle 70,797 (pixel beat 3,139 of 5,120, record 18)
``stale_lap``    ``cut_pix``    record 19, the first of the frame searched against the kept frame
``stale_upper``  ``static``     record 13, a no-reference block: the ring broke on the first stale copy
===============  =============  =======================================================================

They ran on the old RTL with the bench of release 1.5's number handling (the tag on every
beat). ``ref_sof`` stores one frame with a second start of frame on quarter line 1 word
0 (a number field) and another on quarter line 2 word 0; each reference breaks (k = 1
and k = 2, the reference-lost flag and the error bit) and the next frame is searched
against its own previous frame. ``stale_lap`` keeps a frame through a core reset and
advances the tag by 255 one-beat frames instead of 256 core resets, so the next whole
frame has its tag and first word. ``stale_upper`` offers, ahead of the reference,
copies whose number differs in one upper byte (inverted pictures, so a taken copy
changes the records) and a start of frame on a number field with the wrong byte.
``stale_wrap`` lost its wait before each core reset, which only the count of frames sent
whole needed, and the drop-rate check of ``stale_place`` and ``stale_many`` judges
every interval, since the one-cycle wait is gone. The twelve runs take 4,144,952 cycles
against 4,087,052.

The release, ECO and speed-grade benches pass 16 of 16 with the lock passing, and each
new test passes alone from random starts (two Verilator seeds, one two-state start of
the simulator). The fault lists hold the ring's tag and number checks removed (review
case S1, back in the lists), the number bytes of quarter line 1 not compared, a
rejected frame's line kept counted, the counter cleared by the control reset and, for
the ECO and the speed grade, counted at the ``pix_`` handshake: the release bench
catches all six of its faults and the ECO bench all eight, before the run.

Layout
------

Three clones built all five layouts from commit b207e03 (the new RTL and specification)
into empty folders, on cores 0 to 4 (``pau``, ``pau_eco``), 5 to 9 (``pau_compact``,
``pau_compact_eco``) and 10 to 14 (``pau_fast``). Every layout routed with no DRC
marker and no failing end in the flow's ECO round, except that ``pau_fast``'s build
stopped at its own clock check::

    CLOCK clk_core  macros         11     230.5     277.1    46.5
    CLOCK clk_core  judged       8576     230.5     314.8    84.3        350      80 FAIL

On the new placement the clock branch of ``u_cur_buf.g_mem[0]``, the memory at the
west end of the macro row, found no tap near its estimate target (288.8 ps) below the
root and was tapped beside ``clkbuf_0_clk_core`` with five buffers (estimate 260.0 ps).
The branch correction added its two buffers (229.3 and 246.6 ps) and stopped at its
limit with the branch still 25 ps early. Commit bb8b84c lets it add up to four
(``memory_branch_extra_max``); the third buffer brought the branch to 280.5 ps:

=====================================  ==============  ==============
``pau_fast``, own clock check at SS    two extras      four at most
=====================================  ==============  ==============
earliest memory clock pin              230.5 ps        241.7 ps
skew, registers and memories           84.3 ps         70.7 ps
=====================================  ==============  ==============

No branch of ``pau`` or ``pau_compact`` took a second extra buffer. The clock tree stage
and every later one ran again for them at the new commit and gave the same databases
(``pau`` edb3b94459876374, ``pau_compact`` 629a238fc35624ca, ``pau_eco``
1ec099e83224139d, ``pau_compact_eco`` affa08214515a65a).

.. image:: r36_pau_layout.png
   :width: 420

.. image:: r36_pau_fast_layout.png
   :width: 420

Release run
-----------

The clones then moved to commit 4515f40 (tests, faults and the branch correction) and
ran ``make CONFIG=NAME gds views-one bench-src``, ``make CONFIG=NAME signoff-one
SIGNOFF_ARGS=--record``, ``make -k CONFIG=NAME own-checks-faults-one handoff-faults``
and ``signoff run signoff/NAME.toml --release``, one configuration after another in each
clone; the release bars of the two ECO layouts ran beside those of ``pau`` and
``pau_compact``. The machine also ran CI beside them, so the sign-off's times are long.

=======================  =========  ===============  ===========  ===================  ============
check                    ``pau``    ``pau_compact``  ``pau_eco``  ``pau_compact_eco``  ``pau_fast``
=======================  =========  ===============  ===========  ===================  ============
sign-off                 PASS (29)  PASS (29)        PASS (30)    PASS (30)            PASS (30)
own checks               passed     passed           passed       passed               passed
known-bad inputs caught  11 of 11   10 of 10         18 of 18     18 of 18             19 of 19
release bars             PASS (30)  PASS (30)        PASS (31)    PASS (31)            PASS (31)
=======================  =========  ===============  ===========  ===================  ============

The verdict lines of ``make signoff-one``::

    SIGNOFF PASS pau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS pau_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS pau_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS pau_compact_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS pau_fast: 30 passed; not applicable: antenna, rebuilt, levels, record

and of ``--release`` (63 minutes on ``pau_fast`` to about 80 on the others, beside the
other runs)::

    SIGNOFF PASS pau: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS pau_compact: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS pau_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS pau_compact_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS pau_fast: 31 passed; not applicable: antenna, rebuilt, levels

The mutant check caught 27 of 30 in the 'all' draw and 19 of 20 in the control draw on
every configuration; the survivors are the four of run r07 (the request queue's tail
entry written in every cycle, the partial-sums macro read in every cycle, the flush
address written at every end of line, the block loader's valid held with the
descriptor full). The bench's twelve runs took 35.0 to 41.9 s together.

====================================  ================  ================  ================  ===================  ================
figure                                ``pau``           ``pau_compact``   ``pau_eco``       ``pau_compact_eco``  ``pau_fast``
====================================  ================  ================  ================  ===================  ================
core clock setup at SS, before / r36  +36.6 / +57.8 ps  +43.8 / +57.5 ps  +37.7 / +57.6 ps  +43.1 / +57.5 ps     +12.6 / +12.3 ps
hold at FF, before / r36              +12.3 / +10.5 ps  +12.7 / +13.3 ps  +12.3 / +10.5 ps  +12.7 / +13.3 ps     +12.8 / +12.7 ps
placed cells, before / r36            42,423 / 42,427   43,977 / 43,283   42,452 / 42,454   44,003 / 43,309      43,567 / 42,448
====================================  ================  ================  ================  ===================  ================

"Before" is release 1.5 (r34, and r35 for the ECO layouts). The new RTL removed
the places and the first frame's comparison, and setup at SS rose by about 14 to 21 ps
on the 1.0 GHz layouts; hold at FF on ``pau`` fell to +10.5 ps, 0.5 ps above the chip's
10 ps. The port budgets, clock figures, IR drop and power are in the release notes'
targets of release 1.6.

Database hashes (first 16 hex digits of each ``10_eco.odb``): ``pau``
edb3b94459876374, ``pau_compact`` 629a238fc35624ca, ``pau_eco`` 1ec099e83224139d,
``pau_compact_eco`` affa08214515a65a, ``pau_fast`` c41ddf3e75e72076.

The full-frame bench (``make frame-rate``, with its number-field patch) passed on the new
RTL: 2 frames of 2560x1440, 28,800 ``dec_`` beats and 7,202 records equal to the model,
2,036,879 cycles a frame. On the RTL of release 1.5 it fails at frame 1's quarter line 0
word 1.

Not checked
-----------

* The locked top-level bench and the locked full-frame bench fail on this RTL at the
  first number field that differs from the tag; they were not run unpatched in the
  sign-off. The patched copies change only that check.
* The sign-off's bench runs start from zeros, so bits 31:16 of every frame number are 0
  in them; the random-start runs (two Verilator seeds and one two-state start) were run
  only on the three new tests, outside the sign-off.
* No run reaches a frame 65,536 or more starts back: stale_upper's stale copies are
  made by the bench's agent. stale_lap advances the tag with 255 one-beat frames, not
  with the 256 core resets and whole frames of the case that found the fault.
* A reference whose number bytes arrive damaged is dropped and the block waits for it;
  no test sends one, and the specification states it.
* The sign-off was not run on the two clones that rebuilt the five layouts from empty
  folders at 4515f40 (``make CONFIG=NAME gds``, about 6.5 minutes a release layout under
  load); they gave the same five database hashes as the run.
