Rigging-PAU integration notes
=============================

Each of the chip's eight encoder cores has one Rigging-PAU beside its motion
engine and rate controller. The block is a flat hard macro on ASAP7 with
signals on M1 to M7 and power on M8 and M9. These notes list what the chip
must provide and what it gets. The ports and registers are specified in the
interface specification, and the rules behind them in the specification and
plan.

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
these figures. On the signed-off layout the project's clock check (run r05)
measures, in ps:

=============  ================  =====  ================  =====
clock          SS insertion      skew   FF insertion      skew
=============  ================  =====  ================  =====
``clk_core``   246.6 to 310.9    64.4   144.9 to 188.3    43.4
``clk_ctrl``   273.1 to 294.8    21.7   156.2 to 167.5    11.3
between them                     64.4                     43.4
=============  ================  =====  ================  =====

In scan shift the tester drives both clock ports at 100 MHz.

Resets
------

``rst_core_n`` and ``rst_ctrl_n`` are active low and asynchronous to the
clocks. Each enters through a two-flop synchronizer in its own domain. Each
must be held low for at least 8 cycles of its own clock, 8 ns for the core
reset and 16 ns for the control reset (the derivation is in the specification
and plan, Resets). They may be asserted together or alone, at any time.

* The AXI4-Lite master, or the interconnect in front of the block, must be
  reset by ``rst_ctrl_n`` too. A control reset drops any AXI4-Lite transaction
  in progress and owes no response, so a master that kept waiting would hang.
* The memory agent need not share ``rst_core_n``. After a core reset the block
  drops any frame that the agent still offers on ``ref_`` by its tag, as
  described below.
* In scan shift the tester holds both resets inactive.

Software must commit a configuration and set the enable bit after each
control reset, since the block takes no start of frame before that.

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

The interfaces keep these budgets in scan shift too.

``scan_en`` must be 0 in functional mode and 1 throughout scan shift. It
changes only while the clocks are stopped.

Memory agent
------------

The memory agent stores what the block sends on ``dec_`` and returns it on
``ref_`` as the next frame's reference. The block relies on these rules:

* For every frame that it received whole on ``dec_`` (Hq quarter lines), the
  agent returns exactly those lines, in order, with the same ``tuser`` (tag
  and start of frame) and ``tlast`` on every beat.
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

The agent cannot know which frames the block will search without a reference,
after a core reset or a geometry change, and it need not. When the block next
asks for a reference, it takes and drops every beat before the start of frame
with the tag it wants, at one beat every two cycles. An unwanted frame costs
only the time to drain it, about 29,000 cycles at full size.

The block waits for a requested reference without limit. An agent that never
sends it stops the search, and with it ``pix_``, until a core reset.

Power and IR drop
-----------------

The block's supply pins are on its M8 and M9 mesh, whose straps are 2.0 um
wide on a 6.25 um pitch per rail. Static IR drop is at most 3% per rail at
SS, counting 5 mW for each 256x128 macro and 3 mW for the two-port on top of
the macros' own Liberty power. The signed-off layout (run r04) draws 92.2 mW
on the sustained workload, 79.0 mW of it in the macros, and its static drop is
2.27% on VDD and 1.79% on VSS.

We assume the chip's bumps on a 50 um pitch per rail, each landing on the M9
straps under its pad, and analyse the drop with those points as the only
feeds. The analysis places 15 bumps a rail over the die, in five columns and
three rows, with the VSS rows half a pitch above the VDD rows and 12.5 um east
of them. Each bump is a 16 um pad that joins the two or three M9 straps of its
rail under it, fed at nine points along the pad. The sign-off configuration
lists the exact positions. The straps are 6.25 um apart per rail, so every
bump position lands on straps of its rail. The whole 3% is the block's, from
the M9 landing to the cell rails. The drop in the bumps and the package is the chip's. If the
chip cannot place bumps over the block at that pitch, its own grid above the
block must hold the drop at the M9 straps to what 50 um bumps would give, and
the block's figure must be checked again. The worst point on VSS is at the
two-port macro on the west edge, and a different phase of the bump grid
against the straps moves the drop there.

Hand-off views
--------------

The Makefile builds the hand-off views from the final database. ``make
signoff`` builds all of them from a clean checkout and then runs sign-off. The
signed-off layout is that of run r04, which went through GDS and the whole
sign-off on the RTL frozen at commit 800a719. Its die is 247.104 by 164.97 um
and its core 242.784 by 160.65 um.

==================  ===================================================  ==========
view                content                                              target
==================  ===================================================  ==========
netlist             the scan-inserted netlist, without physical-only     ``final``
                    cells
DEF                 the placed and routed layout                         ``final``
LEF                 abstract with pins, obstructions and the M8 and M9   ``final``
                    supply pins
SPEF                extracted parasitics at SS and FF                    ``final``,
                                                                         ``views``
SDC                 constraints for ``func`` as written from the final    ``final``
                    database, and the project's own ``shift``
                    constraints
Liberty, SS and FF  timing model of the block at both corners            ``views``
GDS                 the layout streamed with the kit's layer map         ``gds``
==================  ===================================================  ==========

The kit has no layout for its SRAM macros, so they stay black boxes in the
GDS. The chip must merge the memories' own layout when it has one.

These reports come with the views:

* insertion delay and skew of ``clk_core`` and ``clk_ctrl`` at SS and FF
  (see Clocks),
* the worst twenty paths through the window network and the compare tree at
  SS, with wire and cell delay given apart. The flat netlist joins hierarchy
  levels with a dot, so these instances are ``u_search.u_window`` and
  ``u_search.u_cmp_tree`` there. The worst of them (run r05) has +136.2 ps of
  slack, with 10.1 ps of its 783.8 ps in wires.

The kit's SRAM macros have only a typical Liberty view. Timing derates them by
10%, and every figure that rests on them, the block's Liberty models
included, is an estimate.
