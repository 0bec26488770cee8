r35: reset ECO buffer chains, release 1.5.1
============================================

Release 1.5's run (r34) left ``pau_eco`` unsigned: the sign-off's electrical check read
three pins of the reset ECO's gates on the core reset net over the 160 ps transition
limit at SS (``eco_gate_rec_tvalid/B`` 177.0 ps, ``eco_gate_ref_tready/B`` 176.5 ps). The
ECO left the buffering of its new reset nets to the repair, from placement estimates
and 30% under the limit. On release 1.5's ``pau`` the core reset net leaves its inverter
at the south edge (119.1, 2.4 um) for gates at the west (31.8, 42.1), north (71.9 and
124.1, 162) and east (244.4, 51.6) edges, and the repair put one
``BUFx12f`` at the west edge that drove the gates of ``ref_tready`` and ``rec_tvalid``
across the die. Repairs 50% under and with a 60 um wire bound had left the same three
misses (r34).

Change
------

Commit c9b5c24 gives every gate further than 60 um from its reset root a chain of
``BUFx4`` buffers of its own, ahead of the repair: one beside the root and one at each
further step of at most 60 um along the path that runs first along the root's row and
then north or south at the gate's x, up the channel between the macros that the north
gates stand in. Each buffer goes to the nearest fill, as the ECO's other cells do. No
stage drives more than 60 um of wire. The ECO now prints the transition at each gate's
reset pin, worst over both corners, on its own extraction.

The first release run of commit c9b5c24 stopped in the sign-off's netlist read: the
chain's nets had their buffers' names (``eco_chain_cfg_irq_0`` for both), which a
Verilog netlist cannot hold. Commit b05cdcf names the nets ``eco_chained_*``; the
placement and routing are the same.

=============================  ==================  ===================
ECO, on its own extraction     ``pau_eco``         ``pau_compact_eco``
=============================  ==================  ===================
chain buffers                  15                  12
cells added                    29 (r34: 16)        26 (r34: 17)
repair buffers                 0 (r34: 2)          0 (r34: 3)
core gates' reset pins         24.5 to 32.0 ps     25.5 to 38.8 ps
control gates' reset pins      23.2 to 47.9 ps     39.5 to 41.9 ps
slew misses                    0 (r34: 3)          0 (r34: 0)
=============================  ==================  ===================

On ``pau_eco`` the chains are 3 buffers to ``pix_tready`` (127.0 um from the root), 3 to
``ref_tready`` (164.6 um), 4 to ``dec_tvalid`` (207.0 um), 3 to ``rec_tvalid`` (174.4 um)
and 2 to ``cfg_irq`` (60.5 um); on ``pau_compact_eco`` 2, 3, 4 and 3 to the core gates
(66.4 to 222.0 um), and none on the control reset. Each cell added is the 10 gates, the
4 root cells and the chain buffers; the repair added none. The pictures show them:

.. image:: r35_pau_eco_layout.png
   :width: 420

.. image:: r35_pau_compact_eco_layout.png
   :width: 420

Release run
-----------

Two clones of commit b05cdcf, one a configuration: ``pau_eco`` on cores 0 to 4 and
``pau_compact_eco`` on 5 to 9. Each clone's build folder was a copy of run r34's folder
for the same cores, so that the ECO reads r34's release database. The synthesis command
names its folder, so synthesis ran again there in a trial of the ECO before the run and
gave the same netlist; in the run every stage of the release database read "inputs
unchanged" (``pau`` 5e06cf1cabd6ef1f, ``pau_compact`` ba505b47f0da4509, as in r34), and
the ECO and every stage after it ran. Each ran ``make
CONFIG=NAME gds views-one bench-src``, ``make CONFIG=NAME signoff-one
SIGNOFF_ARGS=--record``, ``make -k CONFIG=NAME own-checks-faults-one handoff-faults``,
and then ``signoff run signoff/NAME.toml --release``. The other three configurations
are unchanged from r34 (``pau_fast`` does not read the ECO script).

``pau_compact_eco``'s first sign-off failed its faults check with "No space left on
device" while the check copied the project: the build folders of earlier runs and the
two copies had filled the disk. Old build folders were removed and the configuration
ran again from the start of its sign-off, in the same clone.

============================  ==================  ==================
check                         ``pau_eco``         ``pau_compact_eco``
============================  ==================  ==================
sign-off                      PASS (30)           PASS (30)
own checks                    passed              passed
known-bad inputs caught       18 of 18            18 of 18
release bars                  PASS (31)           PASS (31)
============================  ==================  ==================

The verdict lines::

    SIGNOFF PASS pau_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS pau_compact_eco: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS pau_eco: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS pau_compact_eco: 31 passed; not applicable: antenna, rebuilt, levels

The last two are ``--release``, 40 and 32 minutes on the run's builds.

After the run, two more clean clones of b05cdcf built ``make CONFIG=pau_eco gds`` and
``make CONFIG=pau_compact_eco gds`` into empty build folders, on the same cores, in
about 4.5 minutes each. They gave the same databases, release and ECO: ``pau``
5e06cf1cabd6ef1f, ``pau_eco`` d6854a13f1692fe9, ``pau_compact`` ba505b47f0da4509 and
``pau_compact_eco`` f7b90c0ccbf61baa. The sign-off was not run again on them.

Figures
-------

The sign-off's electrical check reads the worst data pin of ``pau_eco`` at 125.7 ps at
SS (``rebuffer2487/A``) and that of ``pau_compact_eco`` at 126.6 ps
(``u_decim.cb_wr_line[0]$_DFF_P_/D``), the same pins and figures as on ``pau`` and
``pau_compact``; no pin of the ECO is the worst.

=========================================  ==============  ===================
figure                                     ``pau_eco``     ``pau_compact_eco``
=========================================  ==============  ===================
core clock, setup at SS with 5% OCV        +37.7 ps        +43.1 ps
hold at FF                                 +12.3 ps        +12.7 ps
cells added / moved / resized / removed    29 / 0 / 0 / 0  26 / 0 / 0 / 0
nets rerouted (target 150)                 40              36
reset pin to gated port, SS, slowest       327.5 ps        376.0 ps
timed simulation, slowest fall SS / FF     281 / 151 ps    354 / 190 ps
placed cells                               42,452          44,003
power on the workload at SS                92.7 mW         92.8 mW
=========================================  ==============  ===================

The slowest fall is to ``dec_tvalid`` on both, in the flow's report and in the timed
simulations (r34: 339.5 ps at SS and 304 / 181 ps on ``pau_eco``, ``dec_tvalid``; 365.0 ps
and 345 / 208 ps on ``pau_compact_eco``, ``pix_tready``). The sign-off's own timing of the
same paths reads the least slack at +678.5 ps (``pau_eco``) and +627.9 ps
(``pau_compact_eco``) against one clock period. The repair still warns that 1,006 nets
of the whole design (1,068 on the compact) miss 30% under the limit on placement
estimates; every other net is held while it runs, so it changes none of them, and the
sign-off reads them on the routed layout.

Database hashes (first 16 hex digits of each ``10_eco.odb``): ``pau_eco``
d6854a13f1692fe9, ``pau_compact_eco`` f7b90c0ccbf61baa.

Not checked
-----------

* ``pau``, ``pau_compact`` and ``pau_fast`` were not run again: the ECO script is not
  among their inputs, and their figures and sign-off are r34's.
* The full-frame bench and the search unit bench were not run again, since no RTL
  changed; the README's frame time and 10-cycle figures are r34's.
* The two remaining stale-frame cases of the specification have no test (as in r34).
