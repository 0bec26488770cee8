r14: the compact derivative's whole sign-off
=============================================

``make CONFIG=pau_compact signoff-one SIGNOFF_ARGS=--record`` in the working tree of commit
225ce31 (the floorplan of r13, attempt 2, with the 13 ps ECO margin) built the compact
layout to GDS and its hand-off folder, ran the whole sign-off of
``signoff/pau_compact.toml`` and the project's own checks on it. The routed database
``build/compact/10_eco.odb`` has the hash ``48770cca74b14271`` (first 16 hex digits of its
SHA-256). The run recorded the compact rows of ``runs/signoff.csv``; pau's rows stayed
as they were.

Sign-off
--------

::

    PASS  goals        2 of 2 items passed
          frame_ms 1.9656 (at most 4.166)
          die_area_um2 31408 (at most 31410)
    PASS  faults       3 of 3 items passed
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS pau_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The record check had nothing to compare with, since the compact configuration had no rows
yet; the release run r15 compares against the rows that this run wrote.

=======================================  ===================  ===================
figure                                   pau (r12)            pau_compact (r14)
=======================================  ===================  ===================
die                                      247.104 x 164.97 um  217.026 x 144.72 um
die area                                 40,764.7 um2         31,408.0 um2
starting utilization                     45.9%                60.0%
setup at SS, ``clk_core``                +40.0 ps             +55.8 ps
setup at SS, ``clk_ctrl``                +618.4 ps            +618.4 ps
hold at FF, func and shift               +12.3 ps             +11.2 ps
hold at TT, func and shift               +20.1 ps             +20.0 ps
hold at SS, func and shift               +30.6 ps             +30.6 ps
scan shift setup at SS, core / control   +9,040.0 / +8,697.0  +9,055.8 / +8,638.5
static IR drop, VDD / VSS                2.28% / 1.79%        2.06% / 2.21%
power on the workload at SS              92.2 mW              92.1 mW
placed standard cells                    39,503               40,329
hold delay cells (HB1 to HB4)            5,441                6,149
standard cell area                       6,346.3 um2          6,392.3 um2
wire length                              333,691 um           338,276 um
coverage, lines / branches               99.4% / 98.3%        99.4% / 98.3%
mutants, all / control                   27 of 30 / 18 of 20  27 of 30 / 18 of 20
DRC / LVS                                0 / clean            0 / clean
=======================================  ===================  ===================

The worst static drop on both rails lies at the partial-sum memory in the core's
south-west corner (VSS 13.9 mV at 6.34, 18.72 um), where the nearest bumps of the
bump rule stand furthest off; the 216 feed points a rail are written from the rule
on this grid into ``signoff/pau_compact.sources.toml``. Port slack, worst of inputs and
outputs (setup at SS, hold at FF, in ps):

=============  =============  ============
interface      setup SS       hold FF
=============  =============  ============
``pix_``       +120.6         +14.8
``ref_``       +55.8          +11.6
``dec_``       +105.3         +29.9
``rec_``       +143.8         +16.2
``cfg_``       +638.5         +15.0
scan ports     +269.9         +13.2
=============  =============  ============

The worst setup path of the block is a ``ref_`` input path into the ring. The worst hold
end at FF is a write-data pin of the current buffer's second memory (from
``u_decim.hold[30]``, +11.2 ps), of the kind that r13 found at +9.8 ps; the worst port
hold end is a ``ref_`` input (+11.6 ps into the ring's input register).

Own checks
----------

``make own-checks-one`` on the same database passed:

* scan shift: all 8 chains (1,196 or 1,197 core registers each, 581 on the control
  chain) shift a pattern through in 2,714 cycles on the final netlist,
* reset: the 16 control outputs are known for 400 core cycles after both resets,
* clock insertion and skew, register and memory clock pins, without derates:

  ============  ================  =====  ================  =====
  clock         SS insertion      skew   FF insertion      skew
  ============  ================  =====  ================  =====
  ``clk_core``  218.0 to 281.5    63.5   131.4 to 170.0    38.6
  ``clk_ctrl``  235.8 to 256.3    20.5   137.9 to 149.8    11.9
  between them                    63.5                     38.6
  ============  ================  =====  ================  =====

  With the 5% late derate the latest core clock pin is at 295.6 ps at SS.

* area: starting utilization 60.0% (target 60%), final 64.7%, standard cells over the
  free core 37.7%, SLVT 0.96% of cells (limit 28%),
* window network and compare tree: worst setup path +122.2 ps at SS, 9.1 ps of its
  786.6 ps in wires; the ring route's worst path +179.3 ps, in its last stage,
* hold at FF on the flow's extraction: worst +13.2 ps in both modes, no end under 10 ps.

``make CONFIG=pau_compact own-checks-faults-one handoff-faults`` on the same build then
showed every own check and hand-off report failing on its known-bad input (scan chains
swapped, ``rec_tvalid`` without reset, a 100 ps insertion limit, an SLVT swap, unit
names written with '/', foreign parasitics, the ring route written with '/' and run
backwards): 8 of 8 caught. The floorplan check failed on its three known-bad inputs
(a turned ring memory with a pin on the wrong edge, a die one site narrower, and two
``ref_tdata`` bits out of order), and the feed point comparison on a moved point.

Hand-off
--------

``make CONFIG=pau_compact views-one`` wrote ``build/compact/handoff`` with the same files
as the release outline's folder (GDS, DEF, abstract LEF, scan netlist, SPEF SS and FF,
SDC func and shift, Liberty SS and FF, clock and path reports) and a manifest that names
the configuration, the commit and the database hash. The pictures are
``runs/pau_compact_layout.png`` and ``runs/pau_compact_units.png``.
