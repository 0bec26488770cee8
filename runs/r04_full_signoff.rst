r04: whole sign-off runs and the supply grid
==============================================

After r03 passed slack, clocks and the port check, the whole sign-off ran on the same
layout. This record covers that run, the naming fault it found, and the supply grid
and feed changes that the IR check asked for.

First whole run
---------------

Eight checks could not read the final netlist::

    ERROR rtl          0 of 1 items passed, 11 s
            error run: yosys exited with 1: .../layout/final.v:194525: ERROR: Failed to
            detect width for identifier \port_cfg_arready!
    FAIL  parasitics   0 of 3 items passed, 164 s
            fail SS: 317 of 42407 loaded nets have no or partial parasitics (unrouted or
            open?): port_cfg_araddr_10_, port_cfg_araddr_11_, ...

The port buffers of r03 and the memory clock branches had been given the same name for
the new cell and its new net, which the netlist reader refuses. The buffered ports had
also moved to the new net, so the netlist joined each port to its renamed net with an
``assign`` and the parasitics of those nets were never matched. Every new cell and net
now has a name of its own, and a port keeps its original net, its cells moving to the
new one behind the buffer. The checks that had stopped (rtl, structure, crossings,
equiv, gatesim, power, ir) then ran, and parasitics passed on all 42,409 loaded nets.

Supply drop
-----------

With the netlist readable, the IR check failed by far::

    FAIL  ir           0 of 2 items passed, 913 s
            fail drop/VDD: 18.036 % (at most 3), 114 mV at u_decim.u_psum.u_macro (6.34, 29.904)
            fail drop/VSS: 11.035 % (at most 3), 69.5 mV at u_decim.u_psum.u_macro (6.34, 29.52)

The workload gave 92.1 mW, 79.0 mW of it in the memories (their Liberty power plus the
5 mW and 3 mW that the limits add). The drop map on a 20 um grid showed 21 to 52 mV
everywhere, also beside the bumps, with the two-port memory alone at 114 mV:

* The M8 and M9 straps (1.6 um on a 25 um pitch per rail, 0.4 ohm a square) spread
  each bump's 10 mA over a sheet of about 6 ohm a square, which accounts for about
  12 mV before any current reaches M7.
* Each bump was fed at three points 6 um apart on its strap, not along the 16 um pad.
* The two-port memory is 8.4 um wide, so the memory grid's M5 straps on a 4.32 um pitch
  gave it only one or two straps of each rail to carry about 10 mA.

Each step below was judged by ``signoff run --only power,ir`` on a rebuilt layout. The
workload's power stayed at 92.1 to 92.2 mW throughout.

============================================================  ========  ========
grid and feeds                                                VDD drop  VSS drop
============================================================  ========  ========
M8, M9 1.6 um on 25; M7 on 21.6; memory M5 on 4.32; 3 points  18.04%    11.04%
M8 2.0 um on 12.5; M9 4.0 um; memory M5 on 2.16; 9 points     12.39%    4.97%
M7 on 10.8, one strap a rail over the two-port; M6 0.576 um   4.06%     4.07%
M6 0.288 um on 5.4; memory M5 0.216 um                        under 3%  3.05%
memory M5 0.312 um                                            2.50%     3.04%
M8 on 6.25; M9 8.0 um                                         2.23%     1.56%
M9 2.0 um on 6.25, the same metal as 8.0 on 25                2.27%     1.79%
============================================================  ========  ========

Away from the two-port memory every step brought the worst 20 um square down, to 17 mV
(2.7%) on VDD in the third step. The two-port memory stayed the worst place until the
last two steps: it draws about 10 mA through an 8.4 by 33.6 um footprint at the core's west edge,
and the nearest VSS bump is 27 um away. M8 and M9 carry no signals, so their straps
cost no routing. M6 keeps the same share of its tracks as before (two 0.288 um straps in
5.4 um), and M7 gives up about 10%, against 6.6% of its capacity in use.

The whole run on the grid with 8 um M9 straps passed every check but drc::

    FAIL  drc          3 of 4 items passed, 1269 s
            fail rule/M9.W.5: 19 of 'Max. width of M9 : 2000nm' at (133.16, 82.48) in pau, ...

The technology LEF gives M9 no width limit, but the deck allows 2 um. M9 now has 2.0 um
straps on a 6.25 um pitch per rail, the same metal as before, and each pad feeds the two
or three straps of its rail that lie under it.

Final whole run
---------------

``signoff run signoff/pau.toml -j 8 --out build/signoff/full`` on this layout::

    PASS  slack        36 of 36 items passed, 323 s
    PASS  lvs          7 of 7 items passed, 339 s
    PASS  routing      6 of 6 items passed, 671 s
    PASS  ir           2 of 2 items passed, 765 s
    PASS  clocks       16 of 16 items passed, 773 s
    PASS  drc          3 of 3 items passed, 1268 s
    figures: bench_block_cycles=546 synth_cells=30997 die_area_um2=40765 core_area_um2=39003
        cell_area_um2=6243 wire_length_um=3.3225e+05 power_mw=92.172 period_ns=1
        setup_slack_ns=0.042824 hold_slack_ns=0.005688 ...
    SIGNOFF PASS pau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

==================================  ============  ============
figure                              r03b          r04 final
==================================  ============  ============
setup slack, func SS                +53.3 ps      +42.8 ps
hold slack, func FF                 +1.1 ps       +5.7 ps
hold slack, func SS                 +19.0 ps      +17.5 ps
static drop VDD / VSS               not run       2.27% / 1.79%
power (workload)                    not run       92.2 mW
mean clock arrival SS               277 ps        283 ps
clock skew (sign-off)               34 ps         37 ps
port skew, clk_core SS              21.4 ps       23.7 ps (limit 50)
clock slew at TT                    30 ps         30 ps (limit 60)
placed cells                        37,999        38,018
router violations                   0             0
==================================  ============  ============

The setup slack fell by 10 ps with the ECO round's hold cells and the denser M6 and M7
straps. The figures went to ``runs/signoff.csv`` from the second whole run, and the
final run held them within 2%.

Not covered here
----------------

* The memories have typical views only, so every path into or out of them, and their
  share of power and drop, is an estimate.
* The kit has one set of extraction rules, so the SS and FF parasitics are the same
  file. The kit has no antenna rules, and the two memories have no layout, so drc and
  lvs take them as black boxes.
* The bump positions are an assumption of this block, stated in the integration notes.
  A different phase of the bump grid against the straps moves the drop at the two-port
  memory, which is the worst place on VSS.
