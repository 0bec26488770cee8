Rigging-PAU interface
=====================

This is what the block shows at its ports and registers. The rules behind
it (geometry, search, decision, frame and reset rules) are in the
specification and plan, which this page cites by section.

The block has four AXI4-Stream interfaces on ``clk_core`` and one AXI4-Lite
slave on ``clk_ctrl``. A stream beat moves at a rising edge of ``clk_core``
at which ``tvalid`` and ``tready`` are both high. Every ready and valid output
comes straight from a register, which in the ECO layouts passes one gate with
its domain's reset pin (Reset at the ports). No output depends combinationally
on any other input, and every port has a register next to it.

Ports
-----

========================  ===  =====  ===========  ====================================
port                      dir  width  clock        function
========================  ===  =====  ===========  ====================================
``clk_core``              in   1                   core clock, 1.0 GHz
``clk_ctrl``              in   1                   control clock, ``clk_core`` / 2,
                                                   rising edges aligned
``rst_core_n``            in   1      async        core reset, active low
``rst_ctrl_n``            in   1      async        control reset, active low
``scan_en``               in   1                   scan shift enable, 0 in ``func``
``scan_in[7:0]``          in   8      see below    scan chain inputs
``scan_out[7:0]``         out  8      see below    scan chain outputs, tied low before
                                                   stitching
``pix_tdata[63:0]``       in   64     clk_core     eight luma pixels, pixel i in bits
                                                   8i+7:8i, leftmost in pixel 0
``pix_tvalid``            in   1      clk_core
``pix_tready``            out  1      clk_core
``pix_tuser``             in   1      clk_core     start of frame
``pix_tlast``             in   1      clk_core     last beat of a line
``ref_tdata[127:0]``      in   128    clk_core     sixteen reference quarter pixels,
                                                   pixel i in bits 8i+7:8i
``ref_tvalid``            in   1      clk_core
``ref_tready``            out  1      clk_core
``ref_tuser[8:0]``        in   9      clk_core     bits 8:1 frame tag or number byte,
                                                   bit 0 start of frame
``ref_tlast``             in   1      clk_core     last beat of a quarter line
``dec_tdata[127:0]``      out  128    clk_core     sixteen quarter pixels, as on ``ref_``
``dec_tvalid``            out  1      clk_core
``dec_tready``            in   1      clk_core
``dec_tuser[8:0]``        out  9      clk_core     bits 8:1 frame tag or number byte,
                                                   bit 0 start of frame
``dec_tlast``             out  1      clk_core     last beat of a quarter line
``rec_tdata[63:0]``       out  64     clk_core     block or frame record
``rec_tvalid``            out  1      clk_core
``rec_tready``            in   1      clk_core
``rec_tlast``             out  1      clk_core     set on a frame record
``cfg_awaddr[11:0]``      in   12     clk_ctrl     AXI4-Lite write address
``cfg_awvalid``           in   1      clk_ctrl
``cfg_awready``           out  1      clk_ctrl
``cfg_wdata[31:0]``       in   32     clk_ctrl
``cfg_wstrb[3:0]``        in   4      clk_ctrl
``cfg_wvalid``            in   1      clk_ctrl
``cfg_wready``            out  1      clk_ctrl
``cfg_bresp[1:0]``        out  2      clk_ctrl     always OKAY (00)
``cfg_bvalid``            out  1      clk_ctrl
``cfg_bready``            in   1      clk_ctrl
``cfg_araddr[11:0]``      in   12     clk_ctrl     AXI4-Lite read address
``cfg_arvalid``           in   1      clk_ctrl
``cfg_arready``           out  1      clk_ctrl
``cfg_rdata[31:0]``       out  32     clk_ctrl
``cfg_rresp[1:0]``        out  2      clk_ctrl     always OKAY (00)
``cfg_rvalid``            out  1      clk_ctrl
``cfg_rready``            in   1      clk_ctrl
``cfg_irq``               out  1      clk_ctrl     interrupt, active high, registered
========================  ===  =====  ===========  ====================================

Scan chains 0 to 6 hold core flops and are timed on ``clk_core``, and chain 7
holds the control flops on ``clk_ctrl``.

The values of the ready and valid outputs and of ``cfg_irq`` during reset are
given under Reset at the ports. The ``cfg_bresp`` and ``cfg_rresp`` outputs
are always 00.

Clocks
------

``clk_core`` and ``clk_ctrl`` each meet one buffer of the block's clock tree
within a few um of the pin, so a clock pin's load is that buffer's input, at
most 2.3 fF, and a short wire. The block holds every pin of both clock
networks, the clock pins included, to a transition of 80 ps at SS, and every
other pin to 160 ps (the specification and plan, Clocks, Transition limits).
Its constraints model the chip's clock driver as a ``BUFx2`` that also drives
10 fF of the chip's own wire; with it the clock pins read from 68.2 to 74.0 ps
at SS (release 1.5, run r34).

**Integration requirement.** The chip's clock driver and wire give each clock
pin an edge of at most 80 ps at SS with the block's pin load: a driver at
least as strong as a ``BUFx2`` with at most 10 fF of wire, or the chip's own
timing showing 80 ps or less at the pin. The block's clock limit starts at
the pin: a slower edge there passes into the first buffer, and the block's
hold margins and its clock-to-output figures were closed with edges of at most
80 ps. The block's side of each pin is checked against the same 80 ps by the
sign-off and by the own clock check.

Luma input (``pix_``)
---------------------

A frame is H lines of W/8 beats each, with W and H from the frame's committed
geometry (the specification, Frame geometry). The first beat of the frame
has ``pix_tuser`` set, and the last beat of every line has ``pix_tlast`` set.
A frame is complete when the ``tlast`` beat of its last line is taken.

``pix_tready`` is a register, so it follows the conditions below one cycle
late. Between frames (after a complete frame, or after a core reset) it is low
until the committed set is valid (a commit since the last control reset) and
the enable bit is set. Then a beat with ``pix_tuser`` starts a frame, and a
beat without it is taken and dropped. The configuration snapshot is the
committed set in the cycle the start-of-frame beat is accepted.

After every accepted start of frame ``pix_tready`` is low until the decimator
has taken that frame start, a few cycles in normal operation. It stays low
longer while the previous frame's CLOSE waits for room in the row queue, while
the frame's reference request waits for room, or while three frames already
have entries queued.

Beats that break the framing are handled as follows:

=====================================================  =========================================
beat                                                   outcome
=====================================================  =========================================
``tuser`` on a beat that is not a frame's first        the current frame is cut, and the beat is
                                                       accepted at once as the next frame's
                                                       first beat, with the snapshot of that
                                                       cycle, frame error event
``tlast`` early, or missing on a line's last beat      the frame is cut, beats are taken and
                                                       dropped until the next ``tuser``, frame
                                                       error event
``tuser`` together with ``tlast``                      a frame starts and is cut at once, with a
                                                       frame record of zero blocks, frame error
                                                       event
=====================================================  =========================================

After a length error ``pix_tready`` stays high until the cut frame's whole beat
count (H x W/8 beats from its ``tuser``) has been taken, and then follows the
rule between frames.

The frame that follows a cut waits inside the block until the enable bit and
a valid committed set allow it and the cut frame's CLOSE is queued.
``pix_tready`` is low for the beats behind it until then.

A cut frame is closed as the specification describes under Cut frames.

Decimated lines (``dec_``)
--------------------------

Each quarter line leaves as WBLK beats with ``dec_tlast`` on the last. Only
the Hq real lines are sent, never the padding. ``dec_tuser[0]`` is set on the
first beat of the frame's first quarter line. ``dec_tuser[8:1]`` carries a
byte of the frame's 32-bit number:

================  ====  ================================
quarter line      word  ``dec_tuser[8:1]``
================  ====  ================================
0                 1     number bits 15:8
1                 0     number bits 23:16
1                 1     number bits 31:24
every other beat        number bits 7:0, the frame's tag
================  ====  ================================

Each start of frame adds one to the number, modulo 2^32, through core and
control resets alike. The counter has no reset, so the first number after
power-up is arbitrary. The counter advances when the decimator takes a start
of frame, not when ``pix_`` accepts it. A start of frame that a core reset
cuts between the two (while ``pix_tready`` is low behind it, above) gets no
number and never appears on ``dec_``. The next frame has no reference and
takes that number, so numbers on ``dec_`` stay consecutive across a core
reset.

For a cut frame, only the quarter lines whose four input lines were complete
before the cut are sent, whole. The next beat on ``dec_`` is then the next
frame's first beat. A frame on ``dec_`` with fewer than Hq lines is a cut
frame.

A core reset ends ``dec_`` at once, possibly in the middle of a quarter line.

Reference input (``ref_``)
--------------------------

The format is that of ``dec_``. The memory agent returns, for each frame that
has a reference, the quarter lines that were sent on ``dec_`` for the
previous frame, with the same ``tuser`` and ``tlast``. Which frames have one
is the specification's reference-present rule, and the ring asks for the
previous frame by its 32-bit number (Frame numbers and the reference-present
rule).

``ref_tready`` is a register. It is high only while a requested reference
waits for beats, the ring's one-beat input register is empty and the ring can
place the next line, so the ring takes at most one beat every two cycles.
Beats are handled as follows:

==================================================  ==========================================
beat, while a reference is requested                outcome
==================================================  ==========================================
start of frame with the requested tag               starts the reference on trial (the
                                                    specification, Finding the reference)
any beat before that start (no start of frame,      taken and dropped, no event
or another tag)
number byte on trial that differs from the          the frame is dropped as stale: its lines
requested number's                                  are taken back, no event; a start of
                                                    frame on that beat is examined again as a
                                                    possible start
beat of the reference in order                      written to the ring
``tlast`` early or missing, or a tag field that     the reference breaks (the specification,
differs outside the number bytes on trial           Broken references), reference error
                                                    event, the beat is dropped
start of frame within the reference, on trial with  the reference breaks, reference error
the right number byte or after the trial            event, and the beat is examined again as
                                                    the start of the next requested reference
beat after the last line of the reference and       taken and dropped, no event
before the next requested start
remaining beat of a reference whose frame has        taken and dropped without checks, no
already closed (a cut frame)                        event
==================================================  ==========================================

After a break the ring drops the broken reference's remaining beats while a
later request waits. With no request waiting, ``ref_tready`` stays low.

The block waits for a requested reference for as long as it takes. A core
reset clears every request, and ``ref_tready`` then stays low until a frame
with a reference starts.

Records (``rec_``)
------------------

Each frame produces its block records in raster order (block row by block
row, left to right), then exactly one frame record, which alone has
``rec_tlast`` set. A cut frame has block records only for its complete block
rows. Bit fields not listed are zero.

Block record:

=====  ======================================================================
bits   field
=====  ======================================================================
63:62  type, 00
61:55  bx, block column
54:49  by, block row
48:35  best SAD
34:28  best dx + 32 (0 to 64)
27:23  best dy + 8 (0 to 16)
22:7   variance
6:3    quantizer offset, two's complement
2      no reference (the block was searched without one)
1      static
0      change
=====  ======================================================================

A no-reference block reports best SAD 0 and dx = dy = 0 (fields 32 and 8).

Frame record:

=====  ======================================================================
bits   field
=====  ======================================================================
63:62  type, 01
61:54  frame tag
53     short, the frame was cut
52     no reference, the frame had none
51     reference lost, the frame's reference broke
50     scene change, scene-change count >= scene_thr
49:38  scene-change count, the blocks of the frame with the change flag
37:26  number of block records of the frame
25:0   zero
=====  ======================================================================

The field definitions are in the specification under Decision.

Registers
---------

The AXI4-Lite slave has 12-bit byte addresses and 32-bit data. Address bits
1:0 are ignored. The register map:

=======  ============  ====  ============  ================================================
address  name          type  reset         fields
=======  ============  ====  ============  ================================================
0x000    CTRL          RW    0x0000_0000   [0] enable (live), [1] commit (write 1, reads 0)
0x004    STATUS        RO    0x0000_0000   [0] committed valid
0x008    GEOMETRY      RW    0x00B4_0028   [5:0] WBLK, [23:16] HROW
0x00C    CHANGE_THR    RW    0x0000_0400   [13:0] change_thr
0x010    STATIC        RW    0x0002_0040   [13:0] static_thr, [22:16] static_frames
0x014    SCENE_THR     RW    0x0000_0708   [11:0] scene_thr
0x018    VAR_THR01     RW    0x0100_0040   [15:0] var_thr0, [31:16] var_thr1
0x01C    VAR_THR2      RW    0x0000_0400   [15:0] var_thr2
0x020    QTABLE0       RW    0x0000_0000   quantizer offsets 0 to 7
0x024    QTABLE1       RW    0x0000_0000   quantizer offsets 8 to 15
0x028    QTABLE2       RW    0x0000_0000   quantizer offsets 16 to 23
0x02C    QTABLE3       RW    0x0000_0000   quantizer offsets 24 to 31
0x030    IRQ_STATUS    W1C   0x0000_0000   [0] frame done, [1] scene change, [2] pixel
                                           framing error, [3] reference framing error
0x034    IRQ_ENABLE    RW    0x0000_0000   [3:0] one enable for each IRQ_STATUS bit
0x038    FRAME_COUNT   RO    0x0000_0000   [15:0] frame records produced, wraps
0x03C    SCENE_COUNT   RO    0x0000_0000   [11:0] last frame's scene-change count
=======  ============  ====  ============  ================================================

The reset values hold after a control reset, except FRAME_COUNT and
SCENE_COUNT. These two are core registers read directly, so a core reset
clears them and a control reset leaves them.

Register notes:

* GEOMETRY, the thresholds and the quantizer table are working registers.
  Reads return the working value. The core uses only the committed set
  (the specification, Configuration and the commit rule).
* A write to CTRL sets the enable bit from bit 0 as well, so a commit while
  running is a write of 3. A write of 2 commits and clears the enable bit.
* A GEOMETRY write clamps WBLK to 2 to 40 and HROW to 8 to 180, and a read
  returns the clamped value.
* Quantizer offset i (0 to 31) is bits ``4 (i % 8) + 3`` to ``4 (i % 8)`` of
  QTABLE ``i / 8``. It is a signed value from -8 to +7. The decision unit
  indexes it with ``{static, change, last_change, var_class}``.
* Unlisted bits read 0 and ignore writes.
* FRAME_COUNT counts frame records as the decision unit produces them, before
  the record FIFO.
* SCENE_COUNT is loaded when the frame record is produced.

AXI4-Lite behaviour
-------------------

* One write and one read can be in progress. The slave raises ``awready``
  and ``wready`` together for one control cycle, starting at the first
  control edge at which ``awvalid`` and ``wvalid`` are both high and no write
  is in progress (none taken and no ``bvalid`` waiting), so the handshake is
  at the next edge. It takes the address and data in that handshake.
* The write takes effect at the control edge at which ``bvalid`` rises. A
  read returns the register values at the control edge at which ``rvalid``
  rises.
* ``wstrb`` is honoured for each byte. A write to IRQ_STATUS clears bits only
  when ``wstrb[0]`` is set.
* Reads of addresses 0x040 to 0xFFC return 0, and writes there are ignored.
  Writes to RO registers are ignored. Every response is OKAY.

Interrupts
----------

Each event sets its IRQ_STATUS bit. ``cfg_irq`` is the OR of
``IRQ_STATUS & IRQ_ENABLE``, registered, so it follows a change of either by
one control cycle. The bits record that an event happened, not how many.
Two pixel framing events less than two core cycles apart (a start of frame
that also carries ``tlast``) set the bit once.

==================  =======================================================
bit                 set by
==================  =======================================================
frame done          every frame record, cut frames included
scene change        a frame record with the scene flag
pixel framing       every cut of a frame by a beat on ``pix_`` (the luma input
                    table), not by a core reset
reference framing   every broken reference (the reference input table)
==================  =======================================================

Where requests meet
-------------------

Where two requests meet on one address or resource in one cycle, the outcome
is fixed as below. Each is visible at the ports or registers as stated.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - requests
     - outcome
     - seen as
   * - search read and ``ref_`` write on one ring bank
     - the read goes, the write waits for a cycle in which that bank is not
       read
     - ``ref_tready`` may drop for a cycle, records unchanged
   * - read and write of one word of the two-port macro in one cycle
     - the read returns the old word
     - ``dec_`` data as the specification's decimation rule gives it
   * - AXI4-Lite read and write of one register taking effect at the same
       control edge
     - the read returns the value before the write
     - ``cfg_rdata``
   * - commit and an accepted start of frame at the same edge
     - the frame takes the committed set as it was before the commit, the
       next frame takes the new one
     - the frame's records and geometry
   * - read-modify-write of the history for two consecutive blocks, which
       may share a history word
     - serialized, each completes before the next block's read
     - static counts and ``last_change`` in the next frame's records
   * - decimator write and loader read on one current-buffer macro
     - the write goes, the loader waits a cycle
     - nothing, the block rate is unchanged
   * - event and a write-1-to-clear of the same IRQ_STATUS bit at one edge
     - the bit stays set
     - IRQ_STATUS, ``cfg_irq``
   * - read of FRAME_COUNT, SCENE_COUNT or IRQ_STATUS at the edge where it
       changes
     - the read returns the value before the edge
     - ``cfg_rdata``
   * - ``ref_`` write into a ring slot and a search read of the line it
       replaces
     - cannot meet, the ring writes a slot only when no running or waiting
       search needs its line
     -
   * - decimator write into a current-buffer slot and the loader's reads of
       the row in it
     - cannot meet, the decimator writes a slot only after the loader has
       read that row's last block
     -
   * - working-register write and a commit
     - cannot meet, one write is in progress at a time. A commit copies
       every write whose ``bvalid`` has been seen
     -

Reset at the ports
------------------

The block comes in release layouts (``pau`` and ``pau_compact``) and ECO
layouts (``pau_eco`` and ``pau_compact_eco``), which differ only in how the
valid and ready outputs enter reset (the specification, Reset ECO).

In the release layouts a domain's ready and valid outputs, and ``cfg_irq`` for
the control domain, are low while the domain's synchronized reset is low. That
reset follows the pin by two or three edges of the domain's clock, so the
outputs keep their values for two or three edges after the pin falls. At
power-up they are unknown until the clock has run three edges with the pin
low.

In the ECO layouts these outputs are low whenever their pin is low, from the
pin's falling edge without any clock edge, and at power-up for as long as the
pin is low:

==============  ==================================================================
reset pin       outputs low while the pin is low
==============  ==================================================================
``rst_core_n``  ``pix_tready``, ``ref_tready``, ``dec_tvalid``, ``rec_tvalid``
``rst_ctrl_n``  ``cfg_awready``, ``cfg_wready``, ``cfg_bvalid``, ``cfg_arready``,
                ``cfg_rvalid``, ``cfg_irq``
==============  ==================================================================

Data, ``tlast``, ``tuser`` and the responses are not gated and may take any
value during reset, as the protocols allow. The scan outputs are not gated
either.

The release is the same in both. The synchronized reset rises two or three
edges after the pin, and the registers behind the gated outputs are then still
in their reset state, so no output rises with the pin. Out of reset each
gated output is the value of its register, which is the register that the
sections above describe.

In the ECO layouts the two or three edges between the pin's fall and the
synchronized reset form a window in which the logic inside still runs. It may
record a handshake there that the port no longer shows, for example a ``ref_``
beat taken by the ring, or a record counted as sent, while the port shows
``ref_tready`` or ``rec_tvalid`` low. The synchronized reset then clears every
such handshake with the rest of the domain's state, as the release layouts
clear a transfer taken in the same edges. No transfer is therefore owed to or
by the block for anything in that window. State that a core reset leaves in
place (the configuration registers, the frame number counter and the
interrupt status) may still reflect such a handshake, as in the release layouts.
