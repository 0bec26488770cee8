r06: the whole flow from a clean checkout
=========================================

``make signoff`` ran in a fresh clone of commit a31b5d8 with an empty build folder, with
eight threads pinned to eight cores. It rebuilt synthesis, the floorplan, scan, placement,
the clock trees, routing, the ECO round, the final views and the GDS, then ran the whole
sign-off and the project's own checks. It took about 25 minutes, most of it in the
sign-off command.

::

    SIGNOFF PASS pau: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SCAN SHIFT PASSED: 8 chains, 2714 shift cycles
    RESET X PASSED: 16 control outputs known for 400 core cycles after both resets
    CHECK PASSED: clock insertion and skew at SS
    CHECK PASSED: clock insertion and skew at FF
    CHECK PASSED: utilization and SLVT share

The figures equal those of r04 and r05: setup +42.8 ps at SS, hold +5.7 ps at FF,
38,018 placed cells, 92.2 mW, and the same twenty window and compare-tree paths, so the
flow repeats exactly from committed files. The sign-off's record check, which holds the
main figures to ``runs/signoff.csv``, passed on all 17 figures.
