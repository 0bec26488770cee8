r01: first placement of the full design
=======================================

This is the first run of the whole RTL through synthesis, the floorplan, scan insertion
and global and detailed placement. It fixes the outline from the synthesized area.

Synthesis
---------

Synthesis at SS gave 28,448 cells, 8,526 of them registers, with 4,600.5 um2 of
standard cells beside 12,921.2 um2 of memories. Only 1.3% of the cells are SLVT.
This is well under the plan's estimate of about 45,000 cells and 8,000 um2, so the
outline came out smaller than the plan's example:

=======================  ==================  ==================
quantity                 plan's estimate     r01
=======================  ==================  ==================
standard-cell area       about 8,000 um2     4,600.5 um2
die                      about 267 x 178 um  244.46 x 163.08 um
core                     about 262 x 173 um  240.14 x 158.76 um
starting utilization     46%                 46.0%
=======================  ==================  ==================

The memory row, with pin channels of 16 um, ends 21 um short of the core's east
edge, so the history memory's pins have room to leave eastward.

Placement
---------

All 8,526 flops were swapped for scan flops and stitched into eight chains after global
placement: seven of 1,135 registers on ``clk_core`` and one of 581 on ``clk_ctrl``.
Repair added 559 buffers, among them the tree of ``scan_en``.

::

    TIMING clk_core max: worst 18.5 ps, total negative 0.0 ps, 0 failing ends
    TIMING clk_core min: worst 15.4 ps, total negative 0.0 ps, 0 failing ends
    TIMING clk_ctrl max: worst 634.0 ps, total negative 0.0 ps, 0 failing ends
    CELLS 30603 placed, 5383.0 um2, SLVT 2.2%
    [INFO GPL-1019] Final overflow: 0.0996

The worst core paths with ideal clocks are:

===========================================  =====================================  =========
start                                        end                                    slack
===========================================  =====================================  =========
``u_ref_ring.rx_offset[0]``                  ``u_ref_ring.ref_tready``              +18.5 ps
``u_activity.acc_s1[1]``                     ``u_activity.prod_hl[13]``             +37.8 ps
``u_activity.sq_pix[98]``                    ``u_activity.row_s2[34]``              +43.5 ps
===========================================  =====================================  =========

The first runs through about 30 cells, from the ring's word offset to its registered
ready. The tree, its skew and the 5% derate on the clock paths still
have to come out of these margins, so these paths are the first candidates for an
extra register stage.

Faults found on the way
-----------------------

* The floorplan check failed on ``dec_tuser[1]``, whose pin stood at the very end of
  the current buffer's span with half its width beyond it. The pin regions now stop
  1 um inside each unit's span.
* The power grid left the last rail under each memory row without a via (PDN-0257),
  because the memory grid's halo reached over it. That halo is now half the rows'
  keep-out.
* The equivalence check found no relation between the registers until both resets
  were named, and then stayed open where RTL arrays of 3, 5 and 7 entries are read past
  their end. With the resets held for four cycles and the RTL's x taken as free, the
  placed netlist was proved equal to the RTL in 8 s.

Not checked
-----------

Sign-off's early run passes lock, placement (taps), exceptions and constraints in both
modes, and fails ``sdc`` only because no ``[[timing.port]]`` entry yet gives budgets for
the scan ports and for the shift mode. Clock tree, hold repair, routing, DRC and IR drop
have not been run.
