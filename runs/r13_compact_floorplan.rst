r13: the compact derivative's floorplan
========================================

The compact derivative takes the frozen RTL (commit 800a719) into a die of 3:2 at 60%
starting utilization. The floorplan stage sizes it by the rule of the release outline
(synthesized cells and memories over the core, 2.16 um core margin): 4,987.5 um2 of cells
and 12,921.2 um2 of memories give a core of 212.706 x 140.4 um and a die of
217.026 x 144.72 um (31,408 um2), the outline of the compact limits. The floorplan check
holds it to the database unit.

Every attempt below ran the whole flow from synthesis in a build folder of its own
(``make CONFIG=pau_compact``, and ``TRIAL=NAME`` for a trial, whose settings are in
``flow/trials/``), on six cores with six threads. Timing is at SS with ideal clocks and
placement estimates at placement, and on global routes after the clock tree. The flow
gives the same result for any thread count.

What the smaller core leaves
----------------------------

The nine 256x128 memories are 16.72 x 84 um, with their pins on one long edge on M4 and
obstructions on M1 to M4 only. Under a full-height memory row the core keeps 54 um of
logic height (row bottom at 58.32 um, less the 2.16 um halo). The release row of four
facing pairs with 16 um pin channels and 1.08 um back gaps needs 218.9 um, and the core
is 212.7 um wide. The routing layers above M4 stay free over the memories, so wires from
the pins need a channel only to reach M5.

Attempt 1: the release row, 16 um channels (trial ``channel_16``): failed
-------------------------------------------------------------------------

The macro stage stopped: the decision unit's memory would stand at 204.336 to 221.056 um,
outside the core, which ends at 214.866 um. No placement, picture or route exists for it.

Attempt 2: the release row with 10.8 um channels, ordered pins: adopted
-----------------------------------------------------------------------

Five channels share the 57.9 um that the memories and back gaps leave: four between
facing pairs and one east of the decision unit's memory, whose pins face east. Each is
10.8 um (five steps of 2.16 um), and 14.7 um remain east of the row. The partial-sum
memory moves to the core's south-west corner, since the 30.24 um gap below the row that
the release outline leaves no longer fits. Pins are ordered (below).

===================================  ===================  ====================
figure                               release (r11/r12)    compact, attempt 2
===================================  ===================  ====================
placement WNS / TNS, ``clk_core``    +42.1 ps / 0         +50.8 ps / 0
placement hold, ``clk_core``         +15.3 ps             +13.0 ps
legalized HPWL                       295,603 um           300,971 um
placed cells, area                   33,392, 5,816 um2    33,513, 5,821 um2
first global routes, overflow        1,388 tracks         2,586 tracks
final global route overflow          1 track              0
tightest area                        111%, 0.1% of die    115%, 0.5% of die
routing resource used, M2 to M7      9.22%                13.35%
global route WNS / TNS at SS         +13.8 ps / 0         +61.6 ps / 0
global route wire length             416,799 um           422,268 um
detailed route violations            0                    0
===================================  ===================  ====================

The tightest area lies at the north edge over the fourth ring memory, where the reference
pins come in. Layer use at global route: M2 8.6%, M3 16.1%, M4 20.1%, M5 9.3%, M6 16.2%,
M7 10.4%. The logic fills the band under the memory row and the strip east of it
(picture ``runs/pau_compact_place.png``; attempt 3 in ``runs/pau_compact_place_placer_pins.png``); the channels stay free but for their buffers.
Narrower channels therefore route, and this floorplan was taken on to the clock tree,
routing and sign-off.

Attempt 3: the same floorplan with the pin placer's order (trial ``placer_pins``)
---------------------------------------------------------------------------------

This measures what the ordered pins cost. The regions are those of the release outline
(pixels west, reference over the ring, decimated lines over the current buffer, records
east, configuration beside the clocks), and within them the pin placer chose the order,
interleaving the buses.

===================================  ====================  ====================
figure                               ordered (attempt 2)   placer (attempt 3)
===================================  ====================  ====================
placement WNS / TNS, ``clk_core``    +50.8 ps / 0          -55.4 ps / -172.1 ps
legalized HPWL                       300,971 um            295,293 um
first global routes, overflow        2,586 tracks          2,598 tracks
final global route overflow          0                     0
tightest area                        115%, 0.5% of die     118%, 1.1% of die
global route WNS at SS               +61.6 ps              +26.7 ps
global route wire length             422,268 um            416,858 um
===================================  ====================  ====================

The ordered pins cost 1.9% of placed wire length and 1.3% of routed wire length. The
five failing ends of attempt 3 at placement are inside the activity unit (from
``u_activity.row_s2[19]`` into ``acc_s2[17]`` to ``[21]``), not at a port: the other pin
order moved the placement there, and the repair after the clock tree met them. The
timing difference between the two attempts is therefore placement variation, not the
pins' own cost. The ordered pins leave less of the die above the router's capacity
(0.5% against 1.1%).

Hold margin of the ECO round
----------------------------

The first sign-off run on attempt 2's routed layout (timing and layout checks only)
passed every item but read hold at FF at +9.8 ps, on a memory write-data pin
(``u_decim.hold[48]`` into ``u_cur_buf.g_mem[1]`` ``wd_in[48]``), where the flow's own
extraction read +12.1 ps: a spread of 2.3 ps, more than the 2 ps that the release
outline's ECO margin allows for. The compact outline's ECO round therefore works to
13 ps (10 ps for the chip and 3 ps of spread). With it the round padded 316 ends in
place of 155, and the sign-off's timing checks read +55.8 ps setup at SS and +11.2 ps
hold at FF. The whole sign-off of this layout is run r14.
