r09: two full frames through the top level
==========================================

The frame time in the plan is 3,600 blocks times the 546 cycles a block that the
256x128 workload measured (run r02). In this run we measured it on the real size:
``make frame-rate`` sent two back-to-back 2560x1440 frames through the RTL of the whole
block in the four-state simulator, the second frame searched against the first, with
every output ready. It ran at commit 1910388, whose RTL is the frozen RTL of 800a719, on
two cores. The simulation took 3.3 s and the model check 24 s, 27 s in all.

::

    MODEL CHECK PASSED: 2 frames of 2560x1440, 28800 dec_ beats and 7202 records equal the model, 3479 blocks of the last frame with motion
    FIGURE frame_cycles 2036879
    FIGURE frame_ms 2.0369
    FIGURE block_cycles_mean 565.80
    FIGURE record_block_cycles 544.01
    FIGURE row_gap_worst 0
    FIGURE frame_gap 35

Set-up
------

The testbench ``pau_frame_tb`` programs GEOMETRY to 40 and 180 (2560x1440), the
thresholds and the quantizer table through the AXI4-Lite port, and commits them with a
write of 3 to CTRL. Then it drives the frames:

* ``pix_tvalid`` stays high from the first beat of the first frame to the last beat of
  the second, so the block could take one beat (eight pixels) every core cycle, which
  is the most an AXI4-Stream port allows. ``pix_tready`` alone sets the pace. The second
  frame's start of frame is offered in the cycle after the first frame's last beat is
  taken.
* ``dec_tready`` and ``rec_tready`` are high throughout.
* The memory agent queues every ``dec_`` beat as it leaves and offers it on ``ref_``
  from the next cycle, with ``tvalid`` high whenever it holds a beat. The ring takes at
  most one beat every two cycles.

Settings: change threshold 400, static threshold 48, one static frame, scene threshold
600, variance thresholds 64, 256 and 1,024, and a quantizer table that holds each
offset from -8 to +7 twice.

The picture is made inside the testbench from four layers. Each layer's texture has one
hashed value per 4x4 cell, with a contrast that changes every 64 pixels, a finer
pattern of up to 3 that moves with the layer, and noise of up to 2 that is drawn anew
for every frame (the static layer has none).

=============================  ====================  ==================  ===========
layer                          size                  motion, pixels      best vector
=============================  ====================  ==================  ===========
background                     whole frame           12 left, 8 down     (+3, -2)
slow rectangle                 W/4 x H/4             20 right, 12 up     (-5, +3)
fast rectangle                 W/5 x H/4             120 right, 28 up    (-30, +7)
static rectangle               W/6 x H/5             none                (0, 0)
=============================  ====================  ==================  ===========

In the second frame 2,859 blocks found (+3, -2), 229 found (-5, +3), 188 found
(-30, +7) and 121 found (0, 0). The other 203 lie where layers uncover each other or
content enters at an edge. 326 blocks were flagged as changed and 104 as static, all
four variance classes occur, and the median best SAD is 26 (largest 3,316).

Times at the ports
------------------

Cycles count falling edges of ``clk_core``, and an event is dated by the cycle of its
handshake. The first frame is tag 0 and the second tag 1.

=====================================  ==========
event                                  cycle
=====================================  ==========
first frame, first pixel beat          126
first frame, first block record        11,788
first frame, last pixel beat           1,891,203
second frame, first pixel beat         1,891,204
first frame, last block record         1,969,644
first frame, frame record              1,969,648
second frame, first block record       1,970,223
second frame, last pixel beat          3,849,638
second frame, last block record        3,928,079
second frame, frame record             3,928,083
=====================================  ==========

The second frame's first beat is taken 78,444 cycles (about 144 blocks) before the first
frame's record. The decimator runs one block row ahead of the search, so the input of
each frame ends while the search still has nearly two rows of the frame before to do,
and the next frame's first beat is taken at once. The time from the first pixel beat to
the frame record is therefore the frame period plus that lead. A third frame would start
in the same way, so the second frame shows the steady state.

Inside a block row the block records come exactly 544 cycles apart, as the pass
schedule gives. At every one of the 44 row boundaries of the second frame the interval
is also 544 cycles, so a row boundary costs nothing. From the first frame's last block
record to the second frame's first it is 579 cycles, 35 more than inside a row, and the
frame record leaves 4 cycles after the last block record.

Against the estimate
--------------------

======================================  ===========================  ===========================
quantity                                estimate (546 x 3,600)       measured, second frame
======================================  ===========================  ===========================
cycles a block inside a row             544                          544 at every block
block rate over a frame                 546                          544.01 (records), 565.80
                                                                     (from the first beat)
block-row boundary                      not counted                  0 cycles
frame boundary                          about 30 cycles              35 cycles
frame record to frame record            1,965,600 cycles, 1.97 ms    1,958,435 cycles, 1.958 ms
first pixel beat to frame record        not estimated                2,036,879 cycles, 2.037 ms
margin against 4.17 ms (240 frames/s)   53%                          53% (records), 51% (first
                                                                     beat)
======================================  ===========================  ===========================

The workload's 546 is the same schedule on a small frame. Its last frame took
17,443 cycles for 32 blocks, which is 32 x 544 plus the same 35-cycle frame boundary,
and the figure is rounded up. At 3,600 blocks the boundary adds 0.01 cycles a block.

What was checked
----------------

* Every ``dec_`` beat of both frames, in the testbench against its own 4x4 average of
  the picture, with ``tlast``, start of frame and tag.
* Every record of both frames in the testbench: the count, the raster order (bx, by),
  the type and ``rec_tlast``, and in each frame record the tag, the short, no-reference
  and reference-lost flags, the block count and the scene count against the change
  flags of the frame's block records. The first frame must report every block without a
  reference, and the second must report none.
* Every ``dec_`` beat and record of both frames, bit for bit, against the reference model.
  The testbench writes the register writes, pixel beats, ``dec_`` beats and records it saw
  under the build folder, and the model runs the same frames from them.
* FRAME_COUNT reads 2, and no port moves for 2,000 cycles after the second frame
  record. A time-out (by default 800 cycles a block, plus 200,000) and 60,000 cycles
  without a transfer on any port fail the run.

Each check was seen to fail on a bad input. Copies of the RTL were run at 256x128
(``FRAME_ARGS='+wblk=4 +hrow=16'``). One that drops the record of block (5, 2) stopped
with ``block record 21 is block (6, 2), expected (5, 2)``, one that drops the last block
of the frame with ``frame record after 31 of 32 block records``, and one that rounds the
quarter pixels down with ``dec_ beat 0 of frame 0 (quarter line 0, word 0)``. A limit of
2,000,000 cycles stopped the full run with ``time-out after 2000000 cycles``. One
flipped SAD bit in the written records made the model check fail with
``MODEL CHECK FAILED: record 5000 of 7202``.

The same testbench built with Verilator at the same commit gave the same figures and
wrote identical port records (16 s of run time).

What was not checked
--------------------

* The timing is that of the RTL. The placed netlist is proven equal to it, and r04
  closes it at 1.0 GHz, but no gate-level simulation was run.
* The reference arrives with no memory latency. The ring held its first lines long before
  the second frame's search started, but a late reference, a stalled output or a slower
  pixel source was not measured.
* Only two frames, one picture and one set of thresholds. Static counts over more than
  one frame, interrupts and cut or broken frames are left to the top-level testbench.
* At the source's real rate of 240 frames/s the pixels arrive over 4.17 ms, so the
  first-beat time above is the shortest the block allows, not what a camera feed gives.
