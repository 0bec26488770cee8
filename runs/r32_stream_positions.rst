r32: stale references and stream positions
===========================================

Release 1.4 started a reference at the first start of frame on ``ref_`` whose tag
equalled the request. The tag restarts at 0 after every control reset and wraps after
256 frames, while the memory agent may keep every frame that it received whole and
that no frame asked for, through any reset. Three orders of events made the ring
search such a stale frame, with no flag or event raised: both resets together between
two frames with tag 0, a control reset alone between them, and 256 frames without a
reference between them. Three tests that replay them (stale_both, stale_ctrl and
stale_wrap, in the tests patch of the bench) fail on release 1.4's RTL at the first
record of the frame with a reference, which the model gives for the search against the
true previous frame:

==============  ======================================================================
test            release 1.4's RTL, first failing line
==============  ======================================================================
``stale_both``  ``record 18 of case stale_both: got 00000399b37030be1, expected
                000003c8378030be1``
``stale_ctrl``  ``record 31 of case stale_ctrl: got 000000e4376804ac9, expected
                000000e2a15804ac9``
``stale_wrap``  ``record 36 of case stale_wrap: got 000002bf204018b79, expected
                000001eaa07818b79``
==============  ======================================================================

What was tried
--------------

Attempt 1, frame numbers. The tag counter lost its reset and held after 64 starts that
did not close whole, and a wrap count made a 16-bit frame number that the ring
followed. It mended the three cases, but it changed the tag rule that the
specification states and the locked top-level bench checks: the bench's resets run
failed (``dec_ beat 32 of case small``, a tag of 1 where the mirror expects 0 after both
resets), and every gate-level run from a random start would have failed on the first
tag. Its window logic at the ``ref_`` port also missed setup on ``pau_fast`` by 46.9 ps
(``ref_tuser[1]`` to the ring's input register).

Attempt 2, stream positions with a drain after both resets: the locked bench failed its
resets run (``ref_ beat taken before any frame of the case asked for a reference``).

Attempt 3 kept both counts through core resets. The ECO bench's memory agent empties its
storage with each core reset, which the integration notes allow, and the block then
waited for a frame that would never come (the ECO resets run stopped at pixel beat
2115).

The release keeps the tag rule and finds the reference by its place in the agent's
stream (the specification, Frame tags and the reference-present rule, Stream
positions). The decimator counts the frames that it sends whole, the ring counts the
starts of frame that it takes, both through control resets, and the ring starts at the
first start with the requested tag at or after the requested place. After a core reset
the count starts at the first frame sent whole after it, which the ring knows by its
tag and a 32-bit signature of its first word. The locked bench passes all its items on
it unchanged, the stale tests pass, and so does the ECO bench with its agent emptying
its storage.

Three faults of the RTL showed on the way:

* With the whole first word kept (256 registers), the synthesized cells came to
  5,242.8 um2 and the starting utilization in the frozen die to 46.6%, over the
  floorplan check's 46.5%. The 32-bit signature gives 5,167.3 um2, 46.4%, but the
  compact outline's frozen die then read 60.5% against its 60% (CI on 48e7482).
  Places counted modulo 1024 instead of 65,536 give 5,120.1 um2: 46.3% and 60.4%.
* Counting a frame one cycle later deadlocked the workload run: the request for the
  first frame came before its count, so the ring dropped its start of frame as stale.
  The ring now takes no beat before the first frame is counted.
* On ``pau_fast`` the ``dec_`` port gate's registers came out latest and the core
  clock's skew read 94.6 ps at SS against 80, with the first version of the count,
  which took the frame's last beat from the ``dec_`` handshake. With the last beat seen
  leaving from the port register the skew read 69.0 ps. The first-word capture still
  takes its enable from the output buffer's load, which ``dec_tready`` reaches.

With the stream positions the ring's tag check no longer decides which start of frame
begins a reference for an agent that follows the integration notes: CI on 071b4a1
failed the sign-off's fault check on ``ref_tag_unchecked`` ("no item of bench went from
pass to fail"). That fault is left out of the fault lists; the two stream-position
faults (the place check removed, the first frame taken without its tag and signature)
fail stale_ctrl and stale_place, and stale_both and stale_wrap, on the ECO bench.

The mutant check on the release RTL left two new survivors in the ring (the count of
starts with bit 2 stuck at 1, and every beat waiting a cycle in the input register).
A fourth test, stale_place, fails on each (record 44 of its case; a dropped beat taken
three cycles after the one before) and passes without them.

The layout flow
---------------

The new netlists made eight changes to the flow:

* The floorplan derived the die from each synthesis at 46%, which would have given
  247.54 x 165.24 um, over the release's area bound, and put the speed grade's pins
  outside its die. Every outline now keeps its frozen die.
* A memory's clock branch starts beside a buffer of the core tree. A buffer on a data
  port's net also drives registers (at D), and the ``u_psum`` memory's branch was hung
  from one (``rebuffer2``), which left its clock pins on no clock; the own clock check
  failed on it. A tap must now clock registers and hang from ``clk_core``.
* The speed grade added a second root delay buffer while its port registers' mean was
  more than 5 ps under the target; the mean came out at 246.7 ps against 234.1 +- 10 ps
  and stopped the tree step. A buffer is now added only while it brings the mean
  nearer (one buffer: 228.8 ps).
* The speed grade's routed repair sized the root buffer to ``BUFx6f``, whose input put
  the ``clk_core`` port net at 83.2 ps; the sizes that do so are now passed over. Its
  memory branches start with a ``BUFx6f``: six hung from one first-level net, which read
  84.3 ps at four far pins with ``BUFx12f`` inputs and 69.5 ps with ``BUFx6f`` on the
  same routes.
* The speed grade's control tree took three root delay buffers of about 25 ps each to
  follow the core tree, which put its port registers' mean at 296.7 ps at SS, 12.6 ps
  after release 1.0's 284.1 ps and past the chip's 10 ps. The routed repair now sizes
  those buffers together to bring the control port registers' mean nearest the core's
  (``BUFx8``: 292.3 ps at SS, 169.4 ps at FF, on the 16-bit places' layout).
* With the 10-bit places' netlist the walk up the core tree for a memory's branch
  chose the root buffer, so the branch hung from the clock port's net; the net then had
  two loads and read over 80 ps, and the routed repair, which moves a single first
  buffer, stopped. The walk now stops below the root.
* On the same netlist the release outline's ``clk_core`` port net read 84.2 ps, and the
  routed repair put a ``BUFx4`` port buffer in front of the core tree's first buffer,
  as on the compact outline since release 1.4. That made the whole core tree later
  after the tree step had matched the control tree to it, and the control port
  registers came out 17.4 ps before release 1.0's mean at SS and 11.7 ps at FF, past the
  chip's 10 ps. The control tree now takes the same buffer at its own pin whenever the
  core tree takes one.
* The first release run's ``pau_fast`` met setup in the flow's extraction, but the
  sign-off read ``ref_tdata[82]`` to the ring's input register at -3.0 ps at SS (the
  port buffer, an inverter pair, the hold delay cell and the register's enable gate).
  The speed grade's routed repair now keeps 10 ps of setup at SS.

The release run of these layouts is r33.
