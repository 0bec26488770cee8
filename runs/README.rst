Runs
====

Each run of the layout flow that decided something has a record in this folder. Timing
is at SS (0.63 V, 100 C) with the functional constraints. Until the clock tree is built,
clocks are ideal and parasitics are estimated from placement, so the slacks below are
not sign-off figures. Figures that rest on the memories' typical-only views are
estimates.

===============  ====================  ==========  =======  ==========  =========  =========  ============  =======
Run              Stage reached         WNS (ps)    TNS      Hold (ps)   Overflow   DRC        Die (um2)     Cells
===============  ====================  ==========  =======  ==========  =========  =========  ============  =======
r01_first_place  detailed placement    +18.5       0        +15.4       0.0996     not run    39,866        30,603
r02_lanes        trial hold repair     +42.1       0        +10.0       n/a        not run    40,763        39,565
===============  ====================  ==========  =======  ==========  =========  =========  ============  =======

WNS and TNS are for ``clk_core`` setup and hold for ``clk_core``, both with ideal clocks.
Overflow is the global placer's final density overflow; no global route has been run.
Cells are placed standard cells without taps; the die is 244.46 by 163.08 um.
