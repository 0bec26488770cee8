Rigging-PAU integration notes
=============================

Each of the chip's eight encoder cores has one Rigging-PAU beside its motion
engine and rate controller. The block is a flat hard macro on ASAP7 with
signals on M1 to M7 and power on M8 and M9. These notes list what the chip
must provide and what it gets. The ports and registers are specified in the
interface specification, and the rules behind them in the specification and
plan.

Pins
----

Signal pins stand on M4 on the west and east edges and on M5 on the north and
south edges. The streams enter where their logic is: ``pix_`` on the west,
``ref_`` over the ring and ``dec_`` over the current buffer on the north,
``rec_`` on the east, and ``cfg_`` with the clocks, resets and scan ports on
the south. Within a bus the placer chose the order, so bits are interleaved
with the other signals of their interface. The table gives each port's edge,
layer and span, in um from the die's south-west corner, and the abstract LEF
gives every pin's exact place.

.. include:: pins.rst

Clocks
------

The block has two clock ports:

* ``clk_core`` at 1.0 GHz.
* ``clk_ctrl`` at 500 MHz, divided from ``clk_core`` by the chip, with rising
  edges aligned.

The block times the two clocks as synchronous and has no synchronizer between
them. The chip must deliver the two ports with at most 30 ps of skew between
them, in either direction, at SS and FF. The block's constraints already add
these 30 ps as inter-clock uncertainty on every path between the clocks, so
the chip needs no further allowance.

Inside the block both trees are built to one latency target of about 320 ps
at SS, with at most 350 ps for ``clk_core``, 420 ps for ``clk_ctrl`` and 80 ps
of skew. The motion engine and rate controller balance their own trees to
these figures. The hand-off clock reports of the final layout (run r10 on the
layout of run r11) give, in ps and without derates, from the clock port to
the register and memory clock pins:

=============  ================  =====  ================  =====
clock          SS insertion      skew   FF insertion      skew
=============  ================  =====  ================  =====
``clk_core``   245.9 to 310.1    64.1   144.3 to 187.8    43.5
``clk_ctrl``   273.5 to 295.2    21.7   156.0 to 167.9    11.9
between them                     64.1                     43.5
=============  ================  =====  ================  =====

With the 5% late derate of the constraints the latest core clock pin is at
325.6 ps at SS. The crossings between the clocks assume at most 30 ps between
the two clock ports, as given above, and nothing more.

In scan shift the tester drives both clock ports at 100 MHz.

Clock pins and transition limits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Since release 1.4 the constraints hold every pin of both clock networks to a
transition of 80 ps and every other pin to 160 ps, in both modes and at every
corner (the specification and plan, Clocks, Transition limits). The hand-off
constraints carry these limits. Each clock pin meets one buffer of the tree
within a few um, so its load is that buffer's input, at most 2.3 fF, and a
short wire.

**Integration requirement:** the chip's clock driver and wire must give each
clock pin an edge of at most 80 ps at SS with that load. The constraints model
the driver as a ``BUFx2`` driving 10 fF of the chip's wire, which gives the
port nets below; a weaker driver, or more wire, must be checked by the chip's
own timing (the interface specification, Clocks).

The own clock check judges every pin of each clock network against the 80 ps,
at SS and FF in both modes, with the port nets apart. Worst pin in ps, from
the release 1.5 run (r34), and for the ECO layouts from release 1.5.1 (r35), on
the flow's extraction:

===================  =========  =========  ===================  ===================
configuration        tree SS    tree FF    port nets SS (core   port nets FF (core
                                           / control)           / control)
===================  =========  =========  ===================  ===================
``pau``              63.0       39.4       70.9 / 74.0          33.3 / 34.7
``pau_compact``      65.5       57.8       68.2 / 68.2          31.8 / 31.8
``pau_eco``          63.0       39.5       70.9 / 74.0          33.3 / 34.7
``pau_compact_eco``  65.5       57.8       68.2 / 68.2          31.8 / 31.8
``pau_fast``         64.3       52.7       73.2 / 69.4          34.6 / 32.4
===================  =========  =========  ===================  ===================

The worst tree pins are buffer inputs. On ``pau_compact`` and its ECO layout a
``BUFx4`` stands at the ``clk_core`` pin in front of the first buffer of its tree,
which the routed repair puts there when the port net is over the limit, and the
control clock's first delay buffer moves to its pin (run r34). Its input and the
modelled 10 fF set the port nets' figure. On ``pau``, ``pau_eco`` and
``pau_fast`` each port net ends at the delay buffers that the clock balance sizes
(the specification, Speed grade at 1.1 GHz, Clock balance).

Resets
------

``rst_core_n`` and ``rst_ctrl_n`` are active low and asynchronous to the
clocks. Each enters through a two-flop synchronizer in its own domain. Each
must be held low for at least 8 cycles of its own clock, 8 ns for the core
reset and 16 ns for the control reset (the derivation is in the specification
and plan, Resets). They may be asserted together or alone, at any time. In
scan shift the tester holds both resets inactive.

Software must commit a configuration and set the enable bit after each
control reset, since the block takes no start of frame before that.

The release layouts and the ECO layouts enter reset differently at their
ports (the interface specification, Reset at the ports), and each has its own
rules for the chip. A new chip should take an ECO layout.

Release layouts
~~~~~~~~~~~~~~~

These rules hold for the release layouts, ``pau`` and ``pau_compact``.

The synchronizer delays the assertion as well as the release, because the
kit's scan flops have no reset pin. The block's outputs, the ``tvalid``
signals included, therefore keep their values for up to three clock edges
after a reset pin falls, and at power-up they are unknown until then. A
receiver must ignore the block's streams while the reset that it shares with
the block is asserted.

* The AXI4-Lite master, or the interconnect in front of the block, must be
  reset by ``rst_ctrl_n`` too. A control reset drops any AXI4-Lite transaction
  in progress and owes no response, so a master that kept waiting would hang.
* The memory agent need not share ``rst_core_n``. After a core reset the block
  drops any frame that the agent still offers on ``ref_`` by its frame number,
  as described below.

ECO layouts
~~~~~~~~~~~

These rules hold for the ECO layouts, ``pau_eco`` and ``pau_compact_eco``.

Each domain's valid and ready outputs, and ``cfg_irq``, are low from the
falling edge of the domain's reset pin, without a clock edge, and at power-up
for as long as the pin is low. Because they fall asynchronously, the partner
port of every interface must be reset with the block's reset of its domain,
which is the protocols' shared ARESETn. A partner port that kept running could
see ``dec_tvalid`` or ``ref_tready`` fall between its clock edges, and its
valid flop could go metastable. Asserting the pins synchronously to the clocks
does not remove this rule (the design review, case E1).

* The pixel source, the memory agent's port toward the block (its ``ref_``
  master and ``dec_`` slave) and the record consumer must be reset with
  ``rst_core_n``.
* The rest of the memory agent may run through a core reset, and its storage
  may keep its frames. The block still drops a stale frame on ``ref_`` by its
  frame number, as for the releases.
* The AXI4-Lite master, or the interconnect in front of the block, must be
  reset with ``rst_ctrl_n``, as for the releases.

The table gives the delay from each reset pin's falling edge to its gated
outputs, in ps, from the hand-off report ``reports/reset_falls.txt`` of each ECO
layout of release 1.5.1 (run r35, ``eco/report_reset_falls.tcl`` on the flow's
extraction); the sign-off's timing of the same paths reads the least slack at
+678.5 ps (``pau_eco``) and +627.9 ps (``pau_compact_eco``). The constraints bound
each to one period of its domain's clock at SS, 1000 ps for the core reset and
2000 ps for the control reset, so the least slack in the report is 624.0 ps
(``dec_tvalid`` on ``pau_compact_eco``). Release 1.2's layouts (run r17) read up to
378.4 ps at SS there.

==============  ===============  ===========  ===========  ===========  ===========
pin             output           ``pau_eco``  ``pau_eco``  compact      compact
                                 SS           FF           SS           FF
==============  ===============  ===========  ===========  ===========  ===========
``rst_core_n``  ``pix_tready``   281.1        144.6        266.6        144.5
``rst_core_n``  ``ref_tready``   294.9        156.3        314.8        168.4
``rst_core_n``  ``dec_tvalid``   327.5        174.2        376.0        203.9
``rst_core_n``  ``rec_tvalid``   297.5        154.0        299.1        157.8
``rst_ctrl_n``  ``cfg_awready``  197.2        102.8        187.4        95.7
``rst_ctrl_n``  ``cfg_wready``   194.9        101.4        189.1        96.9
``rst_ctrl_n``  ``cfg_bvalid``   197.6        102.5        190.9        98.7
``rst_ctrl_n``  ``cfg_arready``  199.9        104.5        191.1        99.0
``rst_ctrl_n``  ``cfg_rvalid``   197.1        103.1        190.9        99.2
``rst_ctrl_n``  ``cfg_irq``      227.5        115.2        198.6        103.4
==============  ===============  ===========  ===========  ===========  ===========

The compact columns are ``pau_compact_eco``.

Inside the block the pins' new path is no crossing. The gates drive output
ports only, so each reset pin still reaches no register but the first stage of
its synchronizer, and the sign-off's crossing check, which searches crossings
into registers, passes on the ECO layouts with the release layouts' reset
entry alone (run r19). The gates' side is covered by the project's fan-out
check instead (``make check-reset-fanout``), which requires each pin to reach
exactly its synchronizers and its domain's valid and ready ports in the final
database, and by the bounds above. The check finds each pin's gates by
connectivity, as cells in the pin's cone whose output the low pin holds
through their Liberty function, so every layout reports its true count
(``pau_fast`` has 4 gates on ``rst_core_n`` and 5 on ``rst_ctrl_n``, since
``cfg_awready`` and ``cfg_wready`` share one). Each gated port is then walked
back, and the check fails where a register, memory or other input reaches it
with no gate of its pin on the way. At the chip, each fall at a port enters the
partner's reset domain, which the rule above covers.

The falls were also simulated with delays from the sign-off's parasitics, at SS
with the maximum and at FF with the minimum delays, on all three layouts with
the ECO's RTL. On the ECO layouts of release 1.5.1 (run r35) the slowest are
281 ps at SS and 151 ps at FF on ``pau_eco``, and 354 and 190 ps on
``pau_compact_eco``, all to ``dec_tvalid``, and no timing check fired; on
``pau_fast`` (release 1.5, run r34) 304 and 160 ps. The same runs shift two patterns through every scan chain
with ``scan_en`` changed one core period before the first edge while the clocks
are stopped, the tester rule of the constraints.

Port timing
-----------

Each interface has one budget for all its signals in both directions, ready
signals included. It is counted from the mean clock arrival at the block's
registers, and the minimum is 0 ps both ways. Every port is modelled with a
``BUFx2_ASAP7_75t_L`` driver and a 10 fF load. Inside, every signal port has a
buffer beside its pin ahead of any logic, and a register next to it.

=============================  =====  ============  ===========
interface                      side   clock         budget
=============================  =====  ============  ===========
``pix_``                       west   clk_core      450 ps
``ref_``, ``dec_``             north  clk_core      550 ps
``rec_``                       east   clk_core      400 ps
``cfg_`` and ``cfg_irq``       south  clk_ctrl      900 ps
``scan_in``, ``scan_out`` 0-6  south  clk_core      500 ps
``scan_in``, ``scan_out`` 7    south  clk_ctrl      500 ps
clocks, resets, ``scan_en``    south
=============================  =====  ============  ===========

The interfaces keep these budgets in scan shift too. With them the final
layout of release 1.5 (run r34) leaves this much slack inside the block, in ps,
at the interface's worst signal, on the flow's extraction (``make
report-port-paths``); the scan ports are timed by the sign-off in the shift
mode:

============  ============  ===========  =============  ============
interface     input setup   input hold   output setup   output hold
              at SS         at FF        at SS          at FF
============  ============  ===========  =============  ============
``pix_``      +133.6        +43.2        +292.9         +86.5
``ref_``      +65.1         +47.2        +211.0         +92.1
``dec_``      +133.1        +63.7        +140.4         +36.0
``rec_``      +180.3        +37.0        +396.5         +37.4
``cfg_``      +719.1        +40.7        +886.4         +39.5
============  ============  ===========  =============  ============

Scan
----

Every flop is a scan flop on one of eight chains, stitched by location after
the first global placement. The chains do not invert between ``scan_in`` and
``scan_out``.

=======  ============  ==========  =================================
chain    clock         registers   ports
=======  ============  ==========  =================================
0 to 6   ``clk_core``  1,196 or    ``scan_in[6:0]``,
                       1,197       ``scan_out[6:0]``
7        ``clk_ctrl``  581         ``scan_in[7]``, ``scan_out[7]``
=======  ============  ==========  =================================

Chains 3 and 6 hold 1,197 registers and the other core chains 1,196. In scan
shift (mode ``shift``) the tester drives both clock ports at 100 MHz with
aligned edges, holds ``scan_en`` at 1, which also opens every clock gate
through its test enable, and holds both resets inactive. The scan ports have
500 ps budgets against their chain's clock and the stream and configuration
ports keep theirs. Shift setup has +9,040.0 ps of slack at SS on the core
clock and +8,697.0 ps on the control clock, and shift hold +12.3 ps at FF and
+30.6 ps at SS (run r11). ``scan_en`` must be 0 in functional mode and 1
throughout scan shift. It changes only while the clocks are stopped.

Memory agent
------------

The memory agent stores what the block sends on ``dec_`` and returns it on
``ref_`` as the next frame's reference. The block relies on these rules:

* For every frame that it received whole on ``dec_`` (Hq quarter lines), the
  agent returns exactly those lines, in order, with the same ``tuser`` (tag or
  number byte, and start of frame) and ``tlast`` on every beat.
* It returns nothing for a cut frame. A frame is cut when its next start of
  frame, or a core reset, comes before its last line. The agent learns Hq
  from the same software that programs the block.
* It returns frames in the order in which it received them.
* It must tolerate ``ref_tready`` low for long periods. The ring takes a
  reference from the start of the frame that needs it, runs at most 32 lines
  ahead of the search, and then takes lines only as the search frees them.
  That can hold ``ref_`` for a block row's search (about 43,500 cycles at
  full width).
* It may hold ``dec_tready`` low. The block then stalls ``pix_`` once the
  decimator's small output buffer is full.
* It takes ``dec_`` beats without waiting for a ``ref_`` beat to be taken.

The agent cannot know which frames the block will search without a reference,
after a core reset or a geometry change, and it need not. Its storage may keep
its frames through either reset or both, or empty itself with a core reset.
When the block next asks for a reference, it takes and drops every beat before
the frame with the 32-bit number it wants (the specification, Finding the
reference), at one beat every two cycles. An unwanted frame costs the time to
drain it, about 29,000 cycles at full size. A stale frame whose tag is the
requested one is dropped at its second word, or at the latest at the second
word of its quarter line 1. The frame number has no reset and never restarts,
so a kept frame is told from the requested one unless 2^32 or more starts of
frame came between them. The tag fields of every beat must come back
unchanged, since three of them carry the number's upper bytes.

The block waits for a requested reference without limit. An agent that never
sends it stops the search, and with it ``pix_``, until a core reset.

Power and IR drop
-----------------

The block's supply pins are the M9 straps of its mesh, 2.0 um wide on a
6.25 um pitch per rail, VDD and VSS alternating, over the whole die. M8
straps of the same width and pitch run across them, and M5 to M7 straps and
the M1 and M2 rails carry the supply down to the cells. Static IR drop is at
most 3% per rail at SS, counting 5 mW for each 256x128 macro and 3 mW for the
two-port on top of the macros' own Liberty power. The final layout (run r11)
draws 92.2 mW on the sustained workload at SS, 79.0 mW of it in the macros,
which is 146 mA from the 0.63 V supply. Its static drop is 2.28% on VDD and
1.79% on VSS.

We assume the chip's bumps on a 50 um pitch per rail, each landing on the M9
straps under its pad, and analyse the drop with those points as the only
feeds. The analysis places 15 bumps a rail over the die, in five columns and
three rows, with the VSS rows half a pitch above the VDD rows and 12.5 um east
of them. Each bump is a 16 um pad that joins the two or three M9 straps of its
rail under it, fed at nine points along the pad. The first VDD bump is
centred at (20, 20) um from the die's south-west corner and the first VSS bump
at (32.5, 45) um. The sign-off configuration's feed points are written from
this rule and the placed grid's straps by a script that CI runs again against
each new placement. The straps are 6.25 um apart per rail, so every
bump position lands on straps of its rail. The whole 3% is the block's, from
the M9 landing to the cell rails. The drop in the bumps and the package is the chip's. If the
chip cannot place bumps over the block at that pitch, its own grid above the
block must hold the drop at the M9 straps to what 50 um bumps would give, and
the block's figure must be checked again. The worst point on VSS is at the
two-port macro on the west edge, and a different phase of the bump grid
against the straps moves the drop there.

Hand-off views
--------------

``make views``, which ``make signoff`` runs, writes every view from the final
routed database (``10_eco.odb``) into ``build/handoff/``, with a
``MANIFEST`` that gives each file's corner, mode, source and hash, the commit
and the database's hash. The released layout is that of run r11, rebuilt from
a clean checkout in the release run r12, on the RTL frozen at commit 800a719.
Its die is 247.104 by 164.97 um and its core 242.784 by 160.65 um.

=========================  ======  =====  =============================================
view                       corner  mode   written from
=========================  ======  =====  =============================================
``pau.gds``                               the final DEF streamed with the kit's layer
                                          map, memories as the kit's black boxes
``pau.def``, ``pau.lef``                  the database; the LEF is an abstract with
                                          pins, obstructions and the M9 supply pins
``pau.v``                                 the database, scan chains stitched, without
                                          taps, decaps and fill
``pau_ss.spef``            SS             extraction of the database
``pau_ff.spef``            FF             the same extraction: the kit has one set of
                                          extraction rules
``pau_func.sdc``                   func   the func constraints read on the database in
                                          a session of their own and written whole
``pau_shift.sdc``                  shift  the same for the shift constraints
``pau_ss.lib``             SS      func   the database and ``pau_ss.spef`` in a session
                                          of its own, from the func constraints without
                                          port drivers, ``scan_en`` held at 0
``pau_ff.lib``             FF      func   the same at FF with ``pau_ff.spef``
=========================  ======  =====  =============================================

Each Liberty model is written alone, because with both corners loaded the fast
model takes the slow clock-to-output and hides hold at the top. The models
leave the port drivers out, so that the chip's own drivers are not counted
twice. They time the functional mode only and have no arcs on ``scan_en``.

Every configuration writes its views for a cell named ``pau``, so a chip takes
the views of the one configuration it uses.

These reports come with the views, in ``reports/``:

* insertion delay and skew of ``clk_core`` and ``clk_ctrl`` at SS and FF
  (see Clocks),
* the worst twenty setup paths through the window network and the compare
  tree at SS, with wire and cell delay given apart. The flat netlist joins
  hierarchy levels with a dot, so these instances are ``u_search.u_window``
  and ``u_search.u_cmp_tree`` there. The worst (run r10) has +123.4 ps of
  slack, with 12.2 ps of its 804.8 ps in wires, and all twenty end in the
  compare tree,
* the worst ten paths along the ring route, from the ring's read data
  through the window network into the lanes' input registers, stage by
  stage. The worst (run r10) has +176.6 ps and lies in the last stage, from
  the window register into the lanes.

What rests on the memories' typical-only views
----------------------------------------------

The kit's SRAM macros have only a typical Liberty view and no layout. Timing
derates them by 10% at every corner, and every path into or out of a macro is
an estimate: the ring's read data, the current buffer, the partial sums and
the decision history. Their power is their Liberty figure plus the allowance
above, so the power and IR drop figures are estimates too, and so are the
block's Liberty models wherever an arc passes a macro. The GDS holds the
macros as black boxes, and the chip must merge their layout when it has one.

Compact derivative
------------------

The compact derivative (configuration ``pau_compact``) is the same design, RTL and
constraints in a smaller outline, for a chip that needs the area back. Everything
above holds for it as well, except what this section gives. Its figures are those
of run r14 unless a line says otherwise.

Die and floorplan
~~~~~~~~~~~~~~~~~

The die is 217.026 by 144.72 um (31,408 um2) and the core 212.706 by 140.4 um,
3:2, sized at 60% starting utilization (synthesized cells and memories over the
core) with the 2.16 um core margin of the release outline. The nine 256x128
memories stand in one row along the north edge in the release order (current
buffer, ring, decision history, west to east), with 10.8 um pin channels between
facing pairs and east of the last one. The two-port partial-sum memory stands in
the core's south-west corner. The logic fills the 54 um band under the row and the
14.7 um strip east of it.

Pins
~~~~

The pin sides and layers are those of the release outline. Each interface's pins
stand together on their edge, with no other port among them: its handshake
signals first, then each bus in bit order, bit 0 at the west or south end. The
reference and decimated lines are spread over their units' memories at 0.384 um,
records at 0.384 um on the east edge, pixels at 0.24 um on the west edge above the
partial-sum memory, and the configuration at 0.192 um east of the clocks,
channel by channel (write address, write data, write response, read address,
read data, interrupt). The scan ports stand at their chains' strips, outside the
interfaces. The floorplan check holds this order, and the table is written from
the placed layout.

.. include:: pins_compact.rst

Clocks
~~~~~~

The clock ports, their frequencies, the 30 ps between them and the limits of the
trees are as above. A ``BUFx4`` at each clock pin drives its tree's first
buffer (Clocks, Clock pins and transition limits). The hand-off clock reports of the compact layout of
release 1.5 (run r34) give, in ps and without derates:

=============  ================  =====  ================  =====
clock          SS insertion      skew   FF insertion      skew
=============  ================  =====  ================  =====
``clk_core``   247.5 to 302.8    55.3   146.3 to 182.4    36.2
``clk_ctrl``   257.3 to 275.0    17.7   145.9 to 155.9    10.0
between them                     55.3                     36.6
=============  ================  =====  ================  =====

With the 5% late derate the latest core clock pin is at 317.9 ps at SS, 0.5 ps
later than in the release outline, so a chip that balances its trees to the
block must take the figures of the configuration it uses.

Port timing
~~~~~~~~~~~

The budgets are those of the release outline. Worst slack of each interface,
inputs and outputs together, in ps, on the layout of release 1.5 (run r34), on
the flow's extraction (the scan ports are the sign-off's, in the shift mode):

=============  =============  ============
interface      setup SS       hold FF
=============  =============  ============
``pix_``       +132.0         +33.6
``ref_``       +68.6          +53.2
``dec_``       +69.0          +47.7
``rec_``       +171.7         +39.5
``cfg_``       +682.7         +38.4
=============  =============  ============

Hold inside the block is at least +12.7 ps at FF (run r34).

Supply and current
~~~~~~~~~~~~~~~~~~

The grid is the release outline's (M9 straps 2.0 um wide on a 6.25 um pitch per
rail, M8 across them, M5 to M7 and the rails below), cut to the smaller die. The
compact layout draws 92.1 mW on the sustained workload at SS, 79.0 mW of it in the
macros, which is 146 mA from the 0.63 V supply. With the bump rule above applied to
this grid (216 feed points a rail, written by the same script into the compact
configuration's own feed file), the static drop is 2.06% on VDD and 2.21% on VSS.
The worst point of both rails is at the partial-sum memory in the south-west
corner.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the compact views into ``build/compact/handoff/``: the same
files, corners and modes as the table above, from the compact layout's own routed
database, with a manifest that names the configuration. The cell name stays
``pau``; a chip uses one configuration.

Reset ECO layouts
-----------------

The ECO layouts are the two release layouts with a gate added in front of the
port buffer of each valid and ready output, and buffers on the reset nets that
feed the gates (the specification, Reset ECO). Configuration ``pau_eco`` is
built on the release outline and ``pau_compact_eco`` on the compact
derivative. Placement, pins, outline, clock tree, scan chains and supply grid
are those of their release layouts, and so are the port budgets. The reset
rules are under Resets above.

Each gated output passes its gate before its port buffer, so its path from
the register to the port is one gate longer than in the release layout. The
slack, clock, supply and current tables above are those of the release
layouts. The ECO layouts' own figures, from their sign-off in run r35, are in
the release notes (Release 1.5.1, Targets of release 1.5.1), and each meets
the same limit. Clock insertion and skew, the IR drop and the hold slack at FF are
those of the release layouts.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the ECO views into ``build/eco/handoff/`` for
``pau_eco`` and ``build/compact_eco/handoff/`` for ``pau_compact_eco``, with
the same files, corners and modes as for the releases. They differ from the
release views as follows:

* The netlist and LEF include the new cells.
* The SDC includes the bounds from each reset pin to its gated outputs.
* The Liberty models carry timing arcs from each reset pin to its domain's
  gated valid and ready outputs.

The memories' views are still typical only, and the cell name stays ``pau``.

Speed grade at 1.1 GHz
----------------------

Configuration ``pau_fast`` is the reset ECO's design laid out again for a
1.1 GHz core clock, for the chip's fast bin (the specification, Speed grade at
1.1 GHz). It takes the same slot as the release outline, and the reset rules
of the ECO layouts (Resets, ECO layouts) hold for it unchanged. Its figures
are from the sign-off and own checks of its final layout in run r24 unless a
line says otherwise.

Clocks
~~~~~~

* ``clk_core`` at 1.1 GHz (909 ps).
* ``clk_ctrl`` at 550 MHz (1,818 ps), divided from ``clk_core`` by the chip,
  with rising edges aligned.

Scan shift stays at 100 MHz on both clocks. The 30 ps allowed between the two
clock ports and the trees' limits (350 ps for ``clk_core``, 420 ps for
``clk_ctrl``, 80 ps of skew) are those of the releases.

Footprint
~~~~~~~~~

The outline, every pin (name, layer, rectangle, edge and order), the power
grid and the bump rule are those of the release outline, so a chip can place
either layout in the same slot, and the pin table under Pins holds for both.
The sign-off's frozen check of ``pau_fast`` compares pins, pin order and
outline with the release's final DEF and allows no difference. It passed 3 of
3 on the first layout (run r20) and on the final layout (run r24).

Clock balance
~~~~~~~~~~~~~

A chip balances the partners' clocks to the block's mean clock arrival at its
port registers, which the port budgets count from. ``pau_fast`` keeps that
mean within 10 ps of release 1.0's at SS and FF, so a chip balanced for the
release layout needs no change. The project's clock check measures the mean
midway between early and late, without derates, in ps:

=============  =========  =============  =============  =============  =============
clock          port       release 1.0    release 1.0    ``pau_fast``   ``pau_fast``
               registers  SS (r20)       FF (r20)       SS (r34)       FF (r34)
=============  =========  =============  =============  =============  =============
``clk_core``   534        281.5          166.3          288.4          169.8
``clk_ctrl``   95         284.1          163.9          289.2          166.1
=============  =========  =============  =============  =============  =============

Release 1.0's figures were measured on its own database, that of run r12.

The routed repair sizes the delay buffer at the core tree's root to the
balance's target, and since release 1.5 the control tree's root delay buffers
together to bring its port registers' mean nearest the core's (run r32). The
hand-off clock reports of release 1.5 (run r34) give the insertion delay and
skew, in ps and without derates:

=============  ================  =====  ================  =====
clock          SS insertion      skew   FF insertion      skew
=============  ================  =====  ================  =====
``clk_core``   255.8 to 322.6    66.8   154.2 to 189.4    35.2
``clk_ctrl``   279.6 to 296.6    17.0   160.7 to 170.4    9.7
between them                     66.8                     35.2
=============  ================  =====  ================  =====

With the 5% late derate the latest core clock pin is at 338.7 ps at SS. The
decimated output registers are clocked about 12 ps later by a buffer ahead of
their clock gate (the specification, Speed grade at 1.1 GHz). The sign-off's
clocks check finds every core port register within 27.8 ps of the mean at SS
and 16.3 ps at FF, against 45.5 ps (run r34).

That clock gate is placed at the ``dec_tready`` port buffer with its enable's
logic, but the tree builder moves the gate 58 um down the memory channel to
the root of its subtree (run r27). ``dec_tready`` therefore crosses that
distance inside the block and meets the gate's enable by 39.5 ps at SS (run
r25). Holding the gate at the buffer would make the core tree about 24 ps
later, so it was not done.

The clock networks are held to the 80 ps of the transition limits (Clocks, Clock pins
and transition limits). On ``pau_fast`` the own clock check reads the worst tree pin at
64.3 ps at SS and 52.7 ps at FF (``clkmem_u_decim_u_psum_u_macro_1/Y``, run r34), and the
``clk_core`` and ``clk_ctrl`` port nets at 73.2 and 69.4 ps at SS, each ending at its
sized delay buffers; the sign-off reads the register clock pins at 30.0 ps at TT
against its 60 ps. Its memory branches start with a ``BUFx6f``, since six hang from
one first-level net of the core tree (run r32). Before release 1.4 the ``clk_core`` port
net read 92.5 ps (run r26).

Port timing
~~~~~~~~~~~

The budgets are those of the release outline, in ps and not scaled with the
period. Worst slack of each interface, in ps, on the flow's extraction of
release 1.5 (run r34, ``make report-port-paths``); the scan ports are timed
by the sign-off in the shift mode:

============  ============  ===========  =============  ============
interface     input setup   input hold   output setup   output hold
              at SS         at FF        at SS          at FF
============  ============  ===========  =============  ============
``pix_``      +72.6         +41.7        +202.5         +90.3
``ref_``      +56.8         +55.7        +81.6          +106.4
``dec_``      +55.6         +55.6        +99.9          +36.1
``rec_``      +99.8         +49.1        +304.7         +41.5
``cfg_``      +568.0        +41.8        +683.4         +41.7
============  ============  ===========  =============  ============

Hold at FF inside the block is at least +12.8 ps (run r34).

Resets
~~~~~~

The constraints bound each fall from a reset pin to its gated outputs to one
period of its domain's clock at SS, 909 ps for the core reset and 1,818 ps
for the control reset. The hand-off report ``reports/reset_falls.txt`` gives
these delays in ps, on the flow's extraction:

==============  ===============  =====  =====  ========
pin             output           SS     FF     slack SS
==============  ===============  =====  =====  ========
``rst_core_n``  ``pix_tready``   225.4  113.7  +683.6
``rst_core_n``  ``ref_tready``   326.8  176.1  +582.2
``rst_core_n``  ``dec_tvalid``   317.4  164.1  +591.6
``rst_core_n``  ``rec_tvalid``   210.9  110.7  +698.1
``rst_ctrl_n``  ``cfg_awready``  163.7  84.7   +1654.3
``rst_ctrl_n``  ``cfg_wready``   164.1  84.9   +1653.9
``rst_ctrl_n``  ``cfg_bvalid``   187.0  97.5   +1631.0
``rst_ctrl_n``  ``cfg_arready``  160.6  83.6   +1657.4
``rst_ctrl_n``  ``cfg_rvalid``   184.9  96.5   +1633.1
``rst_ctrl_n``  ``cfg_irq``      184.9  96.4   +1633.1
==============  ===============  =====  =====  ========

The table is the hand-off report of the release 1.5 database (run r34). In
simulation with delays from the sign-off's parasitics the falls came out at most
304 ps at SS and 160 ps at FF on that layout (run r34), with no timing check
fired.

Power, IR drop and leakage
~~~~~~~~~~~~~~~~~~~~~~~~~~

The layout draws 102.0 mW on the sustained workload at SS (run r34), 86.7 mW of it in
the macros, which is 161.9 mA from the 0.63 V supply. The drop analysis counts
5.5 mW for each 256x128 macro and 3.3 mW for the two-port on top of the
macros' own Liberty power. With the release's grid and feed points the static
drop is 2.69% (17.0 mV) on VDD and 1.97% (12.4 mV) on VSS (run r34).

SLVT cells are 4.34% of the standard cells (1,892 of 43,567), against the
grade's own budget of 8% and the specification's 28%. The hand-off report
``reports/leakage_ss.txt`` gives the leakage at SS by flavour:

==========  ======  ==========  ========  ============
kind        cells   leakage uW  share     nW a cell
==========  ======  ==========  ========  ============
LVT         41,675  439.1       23.9%     10.54
SLVT        1,892   106.2       5.8%      56.15
memories    10      1,289.0     70.3%
total               1,834.4
==========  ======  ==========  ========  ============

The memories' figure comes from their typical-only views and is an estimate,
as are the power and drop figures above.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes the grade's views into ``build/fast/handoff/``, with the
same files, corners and modes as for the releases, and the reset falls report
of the ECO layouts. One report is added, ``reports/leakage_ss.txt`` (above).
The SDC carries the 909 ps and 1,818 ps clocks and the reset bounds of this
section, and the Liberty models carry the arcs from each reset pin to its gated
outputs, as for the ECO layouts. The memories' views are still typical only,
and the cell name stays ``pau``.
