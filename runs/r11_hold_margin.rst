r11: hold margin for the chip, and the whole sign-off with the frozen outline
=============================================================================

The chip times this block flat, and on this kit hold inside a block has read 4 to 6 ps
worse there than in the block alone. The block therefore keeps every hold path at FF at
+10 ps or more itself, with setup at SS at +30 ps or more. r04 ended at +5.7 ps.

Paths before the change
-----------------------

``make report-hold`` lists the worst twenty hold ends at FF and counts the ends under
10 ps by kind, start unit and end unit. On the r04 layout (rebuilt as r06, the flow's own
extraction) 664 ends were under 10 ps:

=========================================  ====  ================================================
kind                                       ends  largest groups
=========================================  ====  ================================================
scan chain (flop to next flop's SI)        400   u_decim 92, u_cur_buf 68, u_search 57
register to register, no logic             142   u_cur_buf g_next rows to work_block 129
input port to its first register           111   ``pix_`` into u_pix_in, ``ref_`` into u_ref_ring
scan input port to the chain's first flop  7     scan_in[0], scan_in[4], scan_in[1]
memory pin                                 4     u_decim into the current buffer
crossing between the clocks                0
=========================================  ====  ================================================

::

    1   2.6  scan input  scan_in[0]     u_decim     u_decim.wr_data[63]$_SDFF_PP0_/SI
    2   2.7  scan input  scan_in[4]     u_search    u_search.u_search_ctl.q2_room[0]$_DFF_P_/SI
    3   2.8  input port  pix_tdata[11]  u_pix_in    u_pix_in.g_fifo[0].entry[16]$_DFF_P_/D
    6   3.1  input port  ref_tdata[15]  u_ref_ring  u_ref_ring.in_data[15]$_DFFE_PP_/D

Each kind has its own cause. The scan and copy paths have no logic between two flops
whose clocks come from different leaf buffers, so up to 40 ps of local skew at FF is
all that separates them. The input ports have a minimum delay of 0 against the mean
clock arrival, and their registers stand at the tree's late edge near the pins. The
memory pins need the macro's hold time, which is derated by 10% on its typical-only view.
The crossings already carry the chip's 30 ps between the ports and met by more than
10 ps. None of these is a design fault that a constraint or a tree change removes: the
scan chains are stitched by location already, and the port registers sit where the
pins are. Each needs delay on its own data pin. The repair puts its cells at the load pin
of the short path, so a scan path gets them on its SI branch only and the functional
fan-out of the same flop is untouched.

Change
------

* Hold repair after the clock tree now works to 14 ps at SS and FF instead of 4, so the
  bulk of the cells is placed before routing.
* The ECO round on the routed database repairs every end under 12 ps at FF on its own
  extraction: the chip's 10 ps and 2 ps for the spread between this extraction and
  sign-off's.

The flow's other settings, the outline and the seed stayed as they were. The floorplan
check in CI now also holds the die to the frozen 247.104 x 164.97 um, and its ratio,
to the database unit, and fails on a die one site narrower (``make
check-outline-fault``).

Result
------

The whole sign-off on the rebuilt layout, with the limits that now carry the frozen
outline as a goal::

    PASS  goals        3 of 3 items passed
          frame_ms 1.9656 (at most 4.166)
          die_area_um2/min 40765 (at least 40760)
          die_area_um2/max 40765 (at most 40770)
    PASS  record       17 of 17 items passed
    SIGNOFF PASS pau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

=====================================  ==================  ==================
figure                                 r04                 r11
=====================================  ==================  ==================
setup at SS, ``clk_core``              +42.8 ps            +40.0 ps
setup at SS, ``clk_ctrl``              +620.1 ps           +618.4 ps
hold at FF, func and shift             +5.7 ps             +12.3 ps
hold at TT, func and shift             +9.7 ps             +20.1 ps
hold at SS, func and shift             +17.5 ps            +30.6 ps
hold delay cells (HB1 to HB4)          3,944               5,439
placed cells                           38,018              39,503
cell area                              6,243.0 um2         6,346.3 um2
utilization                            49.5%               49.8%
power on the workload                  92.17 mW            92.21 mW
static drop VDD / VSS                  2.27% / 1.79%       2.28% / 1.79%
DRC markers, LVS                       0, clean            0, clean
die                                    40,764.7 um2        40,764.7 um2
=====================================  ==================  ==================

The worst hold ends at FF are now input ports (``pix_*`` +13.3 ps, ``ref_*`` +13.6 ps,
``scan_in`` +14.2 ps, ``cfg_*`` +14.9 ps) and register paths of either clock at +12.3 ps.
The flow's own extraction reads the port paths about 4 ps lower than sign-off
(``make report-hold`` gives +9.6 ps at ``pix_tuser``), so its report is the harder of the
two. The 1,495 added delay cells cost 2.8 ps of setup at SS. The worst setup path runs
from ``ref_tvalid`` into the ring's input register, whose data pins carry delay cells for
the ``ref_tdata`` hold paths (an HB4 on the worst bit, bit 116).

The mutant figures of this run (27 of 30 and 18 of 20) came from the testbench as it
stood while the run started; the mutant record (r07) gives the final ones. The sign-off
had no fault entries yet. Both are run again on the release layout.

The supply feed points now come from ``scripts/bump_sources.py``, which writes them from
the bump rule of the integration notes and the placed grid's M9 straps. Its file holds
the same 270 VDD and 405 VSS points as the former hand-typed list, compared as sets, so
the drop analysis is fed exactly as in r04. The drop on VDD moved by 0.01 points with
the added cells, and on VSS not at all.

Per clock and interface (``python3 scripts/signoff_figures.py`` on the run's reports):

============  =============  ============  ============  ============
interface     in setup SS    in hold FF    out setup SS  out hold FF
============  =============  ============  ============  ============
``pix_``      +129.2         +13.3         +333.4        +69.5
``ref_``      +40.0          +13.6         +204.0        +93.0
``dec_``      +82.4          +37.7         +169.7        +45.2
``rec_``      +128.8         +23.7         +375.8        +42.1
``cfg_``      +697.0         +14.9         +868.8        +51.7
``scan_``     +257.7         +14.2         +315.3        +48.9
============  =============  ============  ============  ============

In scan shift (100 MHz), setup at SS is +9,040.0 ps on the core clock and +8,697.0 ps on
the control clock, and hold is the functional figure, +12.3 ps at FF and +30.6 ps at SS.
