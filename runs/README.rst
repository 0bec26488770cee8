Runs
====

Each run of the layout flow that decided something has a record in this folder. Timing
is at SS (0.63 V, 100 C) with the functional constraints. Figures that rest on the
memories' typical-only views are estimates.

=================  ====================  ==========  =======  ==========  =========  =========  ============  =======
Run                Stage reached         WNS (ps)    TNS      Hold (ps)   Overflow   DRC        Die (um2)     Cells
=================  ====================  ==========  =======  ==========  =========  =========  ============  =======
r01_first_place    detailed placement    +18.5       0        +15.4       0.0996     not run    39,866        30,603
r01b_lanes         trial hold repair     +42.1       0        +10.0       n/a        not run    40,764        39,565
r02_clock_tree     GDS, sign-off timing  +57.0       0        +1.2        0          0          40,764        37,966
r03_port_buffers   GDS, sign-off timing  +53.3       0        +1.1        0          0          40,764        37,999
r04_full_signoff   GDS, whole sign-off   +42.8       0        +5.7        0          0          40,764        38,018
r06_clean_rebuild  GDS, whole sign-off   +42.8       0        +5.7        0          0          40,764        38,018
r11_hold_margin    GDS, whole sign-off   +40.0       0        +12.3       0          0          40,764        39,503
r12_release        GDS, whole sign-off   +40.0       0        +12.3       0          0          40,764        39,503
r18_release_1_2    GDS, whole sign-off   +40.0       0        +12.3       0          0          40,764        39,503
r19_release_1_2_1  GDS, whole sign-off   +40.0       0        +12.3       0          0          40,764        39,503
r25_release_1_3    GDS, whole sign-off   +40.0       0        +12.3       0          0          40,764        39,503
r29_release_1_3_1  GDS, whole sign-off   +40.0       0        +12.3       0          0          40,764        39,503
r31_release_1_4    GDS, whole sign-off   +41.5       0        +12.4       0          0          40,764        40,845
=================  ====================  ==========  =======  ==========  =========  =========  ============  =======

The compact derivative (configuration ``pau_compact``):

=================  ====================  ==========  =======  ==========  =========  =========  ============  =======
Run                Stage reached         WNS (ps)    TNS      Hold (ps)   Overflow   DRC        Die (um2)     Cells
=================  ====================  ==========  =======  ==========  =========  =========  ============  =======
r13 attempt 1      macro placement       failed      n/a      n/a         n/a        n/a        31,408        n/a
r13 attempt 2      detailed route        +61.6       0        +25.5       0          0          31,408        39,432
r13 attempt 3      detailed route        +26.7       0        +16.9       0          0          31,408        39,757
r14_compact        GDS, whole sign-off   +55.8       0        +11.2       0          0          31,408        40,329
r15_release_1_1    GDS, whole sign-off   +55.8       0        +11.2       0          0          31,408        40,329
r18_release_1_2    GDS, whole sign-off   +55.8       0        +11.2       0          0          31,408        40,329
r19_release_1_2_1  GDS, whole sign-off   +55.8       0        +11.2       0          0          31,408        40,329
r25_release_1_3    GDS, whole sign-off   +55.8       0        +11.2       0          0          31,408        40,329
r29_release_1_3_1  GDS, whole sign-off   +55.8       0        +11.2       0          0          31,408        40,329
r31_release_1_4    GDS, whole sign-off   +52.7       0        +13.1       0          0          31,408        42,276
=================  ====================  ==========  =======  ==========  =========  =========  ============  =======

The reset ECO layouts (configurations ``pau_eco`` and ``pau_compact_eco``):

=================  ====================  ==========  =======  ==========  =========  =========  ============  =======
Run                Stage reached         WNS (ps)    TNS      Hold (ps)   Overflow   DRC        Die (um2)     Cells
=================  ====================  ==========  =======  ==========  =========  =========  ============  =======
r16 pau_eco        GDS, whole sign-off   +41.3       0        +12.3       n/a        0          40,765        39,520
r16 compact_eco    GDS, whole sign-off   +55.8       0        +11.2       n/a        0          31,408        40,347
r17 pau_eco        GDS, whole sign-off   +41.3       0        +12.3       n/a        0          40,765        39,520
r17 compact_eco    GDS, whole sign-off   +55.8       0        +11.2       n/a        0          31,408        40,347
r18 pau_eco        GDS, whole sign-off   +41.3       0        +12.3       n/a        0          40,765        39,520
r18 compact_eco    GDS, whole sign-off   +55.8       0        +11.2       n/a        0          31,408        40,347
r19 pau_eco        GDS, whole sign-off   +41.3       0        +12.3       n/a        0          40,765        39,520
r19 compact_eco    GDS, whole sign-off   +55.8       0        +11.2       n/a        0          31,408        40,347
r25 pau_eco        GDS, whole sign-off   +41.3       0        +12.3       n/a        0          40,765        39,520
r25 compact_eco    GDS, whole sign-off   +55.8       0        +11.2       n/a        0          31,408        40,347
r29 pau_eco        GDS, whole sign-off   +41.3       0        +12.3       n/a        0          40,765        39,520
r29 compact_eco    GDS, whole sign-off   +55.8       0        +11.2       n/a        0          31,408        40,347
r31 pau_eco        GDS, whole sign-off   +41.5       0        +12.4       n/a        0          40,765        40,862
r31 compact_eco    GDS, whole sign-off   +52.9       0        +13.1       n/a        0          31,408        42,292
=================  ====================  ==========  =======  ==========  =========  =========  ============  =======

The speed grade (configuration ``pau_fast``, 909 ps):

=================  ====================  ==========  =======  ==========  =========  =========  ============  =======
Run                Stage reached         WNS (ps)    TNS      Hold (ps)   Overflow   DRC        Die (um2)     Cells
=================  ====================  ==========  =======  ==========  =========  =========  ============  =======
r20 trial          detailed placement    -20.8       -20.8    +13.6       n/a        not run    40,765        33,550
r20 first layout   GDS, sign-off timing  +6.4        0        +9.97       not kept   0          40,765        39,475
r21 attempt 1      GDS, sign-off slack   -4.5        -4.5     +12.6       not kept   0          40,765        39,241
r22 (a) trial      GDS, sign-off slack   -3.7        -3.7     +10.2       0          0          40,765        39,272
r22 (b)            GDS, whole sign-off   +10.5       0        +8.2        not kept   not kept   40,765        not kept
r22 (c)            GDS, sign-off slack   +5.9        0        +13.2       not kept   not kept   40,765        not kept
r22 (d) trial      GDS, sign-off slack   +33.4       0        +13.2       0          0          40,765        39,854
r24_fast_signoff   GDS, whole sign-off   +33.4       0        +13.2       0          0          40,765        40,687
r25_release_1_3    GDS, whole sign-off   +33.4       0        +13.2       0          0          40,765        40,687
r29_release_1_3_1  GDS, whole sign-off   +33.4       0        +13.2       0          0          40,765        40,687
r31_release_1_4    GDS, whole sign-off   +33.5       0        +13.2       0          0          40,765        42,066
=================  ====================  ==========  =======  ==========  =========  =========  ============  =======

r20's trial gives the flow's figures at placement with ideal clocks (its cells are the
placed ones); from its first layout on, WNS, TNS and hold are the sign-off's. Cells of
r20 to r22 are the flow's count after the clock tree, overflow the global router's
final overflow and DRC the router's final count; r22 (b)'s sign-off found no DRC
marker. The layouts of r21 to r23 were remade in the same build folder, so the figures
that their own runs did not print are not kept. r23 judged the clock balance of those
layouts with the project's clock check (its record has the table). r24 is the whole
sign-off of the final layout, database ``f2181521518d2d7d``. r25 is the release run of
release 1.3, which rebuilt all five configurations from a clean checkout, the release
databases to their hashes and the grade to that of r24, and passed the grade's release
bars.
r26_clock_slew is not a layout run: it adds the clock slew report to the own clock check
and reads it on the five databases of r25. Nor are r27 and r28: r27_fast_gate_trace
traces the decimated output gate of ``pau_fast`` through the stage databases of r25, and
r28_timed_simulation runs the reset falls and the scan shift with delays on the three
layouts with the ECO's RTL. r29 is the release run of release 1.3.1, which rebuilt all
five configurations to the databases of r25 with the new own checks and passed the
grade's release bars again.
r30_transition_limits sorts the transition misses of the release 1.3.1 databases by class
and records the routed repair to the new limits: its first attempt (a 10% margin) failed
sign-off's electrical check on ``pau_compact`` and its figures were not kept; the second
(25%) gave the layouts that r31, the release run of release 1.4, rebuilt from a clean
checkout with a new hash for every configuration.

r16 built the first ECO layouts (after two failed tries of the ECO script, in its record)
and ran the crossing check and a whole sign-off on each without the test patch; r17 ran
the whole sign-off and the own checks on the same layouts with it. The incremental
global route reports no overflow figure, and its detailed route ended with no violation
on both. The cells are those of the release layout and the ECO's. r18 is the release run of
release 1.2, which rebuilt all four configurations from a clean checkout to the databases
of r12, r15 and r17; its first attempt stopped on a missing reference netlist (in its
record). r19 is the release run of release 1.2.1: the ECO configurations without
the crossing entry that matched nothing, and with the tag_cut test, rebuilt to the same
databases and signed off, ``--release`` included.

r13's attempts are floorplan trials: 16 um pin channels (which do not fit the core),
10.8 um channels with ordered pins (taken on), and the same with the pin placer's order.
Their WNS, TNS and hold are the flow's at global route after the clock tree, at SS with
global-route parasitics, overflow is the global router's final overflow and DRC the
router's violation count after detailed routing; cells are those after the clock tree.
r14 gives the sign-off's figures as from r02 on above. r15 is the release run of
release 1.1: it rebuilt both configurations from a clean checkout with ``make signoff``,
pau to the database and figures of r12 and the compact derivative to those of r14.

For r01, WNS and TNS are for ``clk_core`` setup and hold for ``clk_core``, both with ideal
clocks and placement estimates, and overflow is the global placer's final density
overflow. From r02 on the figures are sign-off's, on extracted parasitics with
propagated clocks: WNS and TNS at SS, hold at FF, which is the worse corner. Overflow is
then the global router's final overflow and DRC the router's final violation count.
Cells are placed standard cells without taps, fill and memories. The die was 244.46 by
163.08 um at 16 lanes and is 247.10 by 164.97 um at 20. Run r01b is a trial that decided the
lane count, with the stock clock tree and placement estimates, at 20 lanes; its
16-lane figures are in its record. The project's own checks on the r04 layout are in
r05_own_checks.

The other records are not layout runs. r07_mutants takes the surviving mutants apart and
adds the bench's block-rate check, r08_faults configures the design review's hazards as
sign-off faults and shows each one failing the bench, r09_full_frame measures the frame
time on two full 2560x1440 frames in RTL simulation, and r10_handoff builds the hand-off
folder with its views and reports from the r11 layout. Run r11 raised hold at FF to the
chip's 10 ps and ran the whole sign-off with the frozen outline goal; r12 is the release
run, which rebuilt that layout from a clean checkout and passed the sign-off's release
bars too.
