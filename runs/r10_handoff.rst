r10: the hand-off folder from make views
=========================================

``make views`` now writes every hand-off view and report from the routed database
``10_eco.odb`` into one folder, ``build/handoff/``, with a ``MANIFEST`` that gives each
file's corner, mode, source and hash. This run built it in a copy of the main build
folder at commit bb81656, whose layout flow is that of commit 2a4e4cc, on one core
and one thread (``CPUS=14 THREADS=1``). The copy reran every stage from synthesis,
and the database it made has the hash ``b701286783b185f9`` (first 16 hex digits of its
SHA-256) and 39,503 standard cells. From an empty hand-off folder the views and reports
took 31 s. A second ``make views`` redid nothing, since every step is a stage stamped with
the hash of its inputs. The figures below are from this database. It is the layout of
run r11, and the release run r12 rebuilt it from a clean checkout with the same hash.
Every hand-off file of r12 but the GDS, whose header holds the time it was written, has
the hash that the manifest of the r11 build gives, so these reports are those of the
release.

The folder
----------

=================================  ======  =====  ==========================================
file                               corner  mode   source
=================================  ======  =====  ==========================================
``pau.gds``                                       final layout with the kit's layer map,
                                                  memories as the kit's empty black boxes
``pau.def``, ``pau.lef``                          the database
``pau.v``                                         the database, scan chains in, no taps or
                                                  fill
``pau_ss.spef``                    SS             extracted from the database
``pau_ff.spef``                    FF             equal to ``pau_ss.spef``
``pau_func.sdc``                           func   ``constraints/pau_func.sdc``, written
                                                  whole
``pau_shift.sdc``                          shift  ``constraints/pau_shift.sdc``, written
                                                  whole
``pau_ss.lib``                     SS      func   the database and ``pau_ss.spef``
``pau_ff.lib``                     FF      func   the database and ``pau_ff.spef``
``reports/clock_ss.txt``           SS      func   clock insertion and skew
``reports/clock_ff.txt``           FF      func   clock insertion and skew
``reports/window_paths_ss.txt``    SS      func   window and compare-tree paths, ring route
``MANIFEST``                                      this list with hashes, the commit and the
                                                  database's hash
=================================  ======  =====  ==========================================

The kit has one set of extraction rules, so the two SPEF files are the same file, and the
manifest says so.

=========================  =======================================  ==========================================
view                       before                                   now
=========================  =======================================  ==========================================
folder                     ``build/final/``, among the flow's own   ``build/handoff/`` with a manifest
                           files
SDC                        func only, with ``scan_en`` timed as a   func and shift, each from a session that
                           free input (the layout flow's view)      read only that mode, ``scan_en`` held at 0
                                                                    or 1
Liberty, SS and FF         setup and hold arcs on ``scan_en``       ``scan_en`` held at 0, so no arcs on it
reports                    own-check logs in ``build/checks/``      ``reports/`` in the folder
GDS                        ``build/final/`` only                    copied into the folder
=========================  =======================================  ==========================================

How the views are written
-------------------------

Each mode's SDC comes from a session that read the database, the SS libraries and that
mode's constraints with ``scan_en`` held as sign-off holds it, and wrote them back with
``write_sdc``. The file needs no ``source`` and no helper: reference pins, clock
uncertainties, derates, drivers and loads are all spelled out. We loaded each file alone
with the hand-off netlist and ``pau_ss.spef`` and compared it with the project's
constraints read the same way:

=====  ============  ==============  =============  ==============
mode   setup, SDC    setup, source   hold SS, SDC   hold SS, source
=====  ============  ==============  =============  ==============
func   +40.12 ps     +40.12 ps       +28.62 ps      +28.62 ps
shift  +892.55 ps    +892.55 ps      +33.32 ps      +33.32 ps
=====  ============  ==============  =============  ==============

The Liberty models are written one corner a session from a copy of the func constraints
without ``set_driving_cell``, as before. The session now holds ``scan_en`` at 0 as the
func SDC does. This drops the setup and hold arcs of ``scan_en`` from both models, which
differ from the former ones in nothing else.

Reports
-------

The clock report is the project's clock check, run at SS and FF on the database with each
corner's parasitics. It writes its table only when every section is in::

    CLOCK clock     sinks       count  earliest    latest    skew  insertion    skew
    CLOCK clk_core  judged       8385     245.9     310.1    64.1        350      80 PASS
    CLOCK clk_ctrl  judged        581     273.5     295.2    21.7        420      80 PASS
    CLOCK between   judged       8966     245.9     310.1    64.1                 80 PASS
    CLOCK clk_core  judged       8385     144.3     187.8    43.5        350      80 PASS   (FF)
    CLOCK clk_ctrl  judged        581     156.0     167.9    11.9        420      80 PASS   (FF)

The path report keeps its twenty worst paths that start or end in the window network or
the compare tree. It now judges func with ``scan_en`` held at 0, as sign-off does. On a
rebuild of the flow at commit 7e5834f this gave r05's table unchanged. All twenty still end
in the compare tree::

    PATHS rank   slack    data    cell    wire  wire%  cells  startpoint -> endpoint
    PATHS    1   123.4   804.8   792.6    12.2   1.5%     16  u_search.u_cmp_tree.group_sad_q[1]$_DFFE_PP_/QN -> u_search.u_cmp_tree.pass_sad_q[10]$_DFFE_PP_/D
    PATHS    2   136.2   798.6   792.3     6.3   0.8%     19  u_search.u_cmp_tree.group_sad_q[29]$_DFFE_PP_/QN -> u_search.u_cmp_tree.pass_sad_q[1]$_DFFE_PP_/D
    PATHS   20   158.2   773.5   767.6     5.9   0.8%     16  u_search.u_search_ctl.pass_mask[13]$_DFFE_PP_/QN -> u_search.u_cmp_tree.group_sad_q[49]$_DFFE_PP_/D

The second table covers the ring's side. No single path runs from the ring's read data
into the lanes, because the ring's output registers (cycle n+2) and the window register
(n+3) lie between them and the lane registers (n+4, ``lane_diff``, 64 bits a lane, which
the RTL keeps in the window module). The route is therefore given as its register groups
in turn, and each stage is searched from one group to the D pins of the next:

#. the ring memories ``u_ref_ring.u_bank*.u_macro`` to their capture registers
   ``u_ref_ring.ring_rd_q``,
#. those registers through bank select and aligner to ``u_search.u_window.window_q``,
#. the window register through the fan-out and the absolute differences to
   ``u_search.u_window.lane_diff``.

The timer gives the worst path of each endpoint, up to ten a stage, and the ten worst of
all stages by setup slack at SS are listed. Ends at the scan input are left out, since
the kit's scan flops check it in every mode and those paths are the chain's stitching.
Each stage's worst slack is shown, so that the two earlier stages are seen even when the
last one fills the table::

    RING stage  worst  from -> to
    RING    1   674.0  u_ref_ring.u_bank*.u_macro -> u_ref_ring.ring_rd_q*
    RING    2   559.5  u_ref_ring.ring_rd_q* -> u_search.u_window.window_q*
    RING    3   176.6  u_search.u_window.window_q* -> u_search.u_window.lane_diff*
    RING rank   slack    data    cell    wire  wire%  cells stage  startpoint -> endpoint
    RING    1   176.6   734.3   721.4    12.9   1.8%     15     3  u_search.u_window.window_q[136]$_DFF_P_/QN -> u_search.u_window.lane_diff[703]$_DFF_P_/D
    RING    2   183.6   727.4   714.7    12.6   1.7%     15     3  u_search.u_window.window_q[136]$_DFF_P_/QN -> u_search.u_window.lane_diff[759]$_DFF_P_/D
    RING   10   213.0   701.6   688.4    13.3   1.9%     17     3  u_search.u_window.window_q[72]$_DFF_P_/QN -> u_search.u_window.lane_diff[583]$_DFF_P_/D

All ten are fan-out paths of 14 to 17 cells with 8 to 16 ps in wires. The memory read
stage rests on the memories' typical-only view and is an estimate.

Every report exits with a ``FAIL`` line and writes no file when a section can't be
produced. ``make handoff-faults`` shows the path report failing on the ring route written
with ``/`` (``FAIL no instances match u_ref_ring/u_bank*/u_macro``) and on the route run
backwards (``FAIL no setup path from u_search.u_window.lane_diff* to
u_search.u_window.window_q*``). The clock report, given a 100 ps insertion limit, failed
and left no file.

Unit picture
------------

.. image:: pau_units.png
   :width: 640

``make picture-units`` (``scripts/picture_units.tcl``) draws the final layout with each
unit's cells highlighted, beside the plain ``pau_layout.png`` of r04. The GUI's highlight groups
have fixed colours, and memories are filled in a darker shade of their unit's colour:

===========================  ===========  ================================  =====  ======
unit                         colour       instances                         named  traced
===========================  ===========  ================================  =====  ======
window network               green        ``u_search.u_window``             1,560  7,115
lanes                        yellow       ``u_search.u_lane``               500    2,942
compare tree                 cyan         ``u_search.u_cmp_tree``           227    1,637
decimator                    magenta      ``u_decim``                       1,675  3,826
ring and current buffer      red          ``u_ref_ring``, ``u_cur_buf``     2,134  4,338
decision and record output   blue         ``u_decision``, ``u_rec_out``     732    2,088
configuration                dark green   ``u_cfg``                         591    1,802
other units, clock tree      grey                                           2,198  6,143
===========================  ===========  ================================  =====  ======

Only registers, memories, clock gates and tie cells keep their unit's path in the flat
netlist. Logic and the buffers that synthesis and repair added (``_N_``, ``hold``,
``rebuffer``, ``fanout``, ``port_buffer``) were traced back from the named cells one level
a pass, each taking the unit that most of its loads belong to, and the few that drive only
ports took the unit of their drivers. Clock tree buffers drive every unit and stay grey,
as do the pixel input, search control, activity and reset synchronizers, which the list
does not colour but which still claim the logic that feeds them. Five cells were left
without a unit. The magenta block in the south-east is the decimator's table of
configuration snapshots (``u_decim.g_table``), which the search and the decision unit read, so the
placer drew it east.

Own checks
----------

``make own-checks`` passed on this database (scan shift through all 8 chains in 2,714
shift cycles, reset, clock at SS and FF, area with 1.40% SLVT, the path report, hold at FF).
In ``make own-checks-faults`` every fault was caught except the area check's. Its fault
script swaps cells to SLVT and now stops on a port buffer that the clock tree stage marks
as not to be touched (``Attempt to change master of dont_touch instance``), on the main
build's database too. With those instances skipped, the check failed on the fault as it must
(SLVT share 50.06%).

Not checked
-----------

* The Liberty models were not compared with flat timing of the block.
* The GDS was streamed as before and not read back beyond the merge.
* The FF parasitics are the SS extraction.
* The unit colours of traced cells follow their loads and are a picture, not a check.
