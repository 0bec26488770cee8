r08: the design review's hazards as sign-off faults
===================================================

Until now the sign-off's fault check had nothing to judge, because no fault was
configured. We added three patches under ``tests/faults``, each a deliberate test bug in
a copy of the RTL, for the hazards that the design review found, and listed them in
``signoff/pau.faults.toml`` with ``fails = "bench"``. The design itself is unchanged.
The sign-off ran the bench and the faults at commit 70f6004, pinned to four cores::

    signoff run signoff/pau.toml --only bench,faults -j 4 --out /var/cache/pau/verify2/faults

    PASS  bench        16 of 16 items passed, 33 s
    PASS  faults       3 of 3 items passed, 66 s
    figures: bench_block_cycles=546
    SIGNOFF PARTIAL pau (not signed off): 2 passed; not run: lock, design, ...

Every fault turned the passing bench into a failing one:

================================  ================================  ======================================  ==========
patch                             bug                               first failure, as the sign-off quotes   runs failed
================================  ================================  ======================================  ==========
``pass_latency_11.patch``         two more register stages before   workload, assertion at                  12 of 12
                                  the running best, so a pass's     ``pau_search_ctl.sv:609``
                                  best register is written 11
                                  cycles after its last read
                                  address
``ref_tag_unchecked.patch``       the ring's tag check removed      resets, record 9 of case small          6 of 12
                                  (review case S1)
``close_without_credit.patch``    a CLOSE takes no record credit    rec_stall, assertion ``fifo_overflow``  2 of 12
                                  (review case S3)                  at ``pau_rec_out.sv:103``
================================  ================================  ======================================  ==========

The 10-cycle bound
------------------

The bound's assertions stand without labels at the end of ``pau_search_ctl.sv``. We
first checked that the sign-off's Verilator build evaluates them. Its command line
(``bench/build.log.cmd``) carries no assertion option, and Verilator 5.046 checks
concurrent assertions by default: a small module with a failing ``assert property``
stopped at it with and without ``--assert``. With the latency patch, every run of the
bench stopped on the bound's first assertion, the one that fails when a pass reaches
n+10 without its best-register write::

    [5144000] %Error: pau_search_ctl.sv:609: Assertion failed in pau_tb.dut.u_search.u_search_ctl: 'assert' failed.

File, line and instance name the assertion, so no label was needed and the RTL was
not touched. The patch adds two cycles because the bound allows 10 and the design takes
9. One more stage would still meet the bound, since the plan keeps that cycle for a
wire stage. Every record stays as it was, so only the assertion can catch this fault in
the top-level bench.

The same patch in the four-state simulator reports the failure at line 609 and exits
with status 1 (workload, cut_pix and resets tried), while the bench still prints
``BENCH PASS``. The search unit bench, which stays in ``make search-bench`` and CI,
fails on it with its own check::

    BENCH FAIL: pass result 11 cycles after its last read address, limit 10

It prints ``FIGURE search_latency 9`` on the unchanged RTL.

Stale reference (S1)
--------------------

Without the tag check, the resets run fails at record 9 of its first case, as the
review table says: the block searches the stale frame that the agent still offers after
the core reset. Five more runs fail on it (commit_sof, geometry, cut_pix in its
sof_burst case, ref_break in its ref_reuse case, and edges).

Cut-frame credit (S3)
---------------------

With a CLOSE taking no credit, the credits grow by one a frame, and the rec_stall and
cut_pix runs overflow the record FIFO while ``rec_tready`` is held low. In Verilator the
FIFO's own assertion stops both runs first. To see whether the bench's port checks catch
it as well, we built the bench once more with ``--no-assert``. Both runs then failed at
the ports, on a lost record::

    BENCH FAIL: record 6 of case small: got 000023e3373027f19, expected 0010200020401c6bd
    BENCH FAIL: record 21 of case cut_pix: got 0010000020400363d, expected 002003c9a550224b1

In the four-state simulator the cut_pix run reports the assertion and then fails at
record 21.

Not checked
-----------

The fault check reports only the first failing item of each fault. The other runs and
the four-state and no-assertion results above come from our own builds of the same
patched RTL under ``/var/cache/pau/verify2/exp``. The sign-off's gate-level and mutant
checks were not run with the faults.
