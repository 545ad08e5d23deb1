.. ----------------------------------------------------------------------------
.. bench_01.rst : first runs of the top-level testbench on the whole RTL
.. ----------------------------------------------------------------------------

=========================================
Run 6: testbench on the complete RTL
=========================================

1 Result
========

The eleven runs of the testbench (``design.json``) pass on the RTL of
commit 0ba96aa in the simulator, and ``signoff run --only lock,design,bench``
passes. The two figures that the limits bound are::

    FIGURE verdict_latency_cycles 94       (+test=latency, limit 100)
    FIGURE tile_interval_cycles 127.16     (+test=workload, limit 128)

The run times in the simulator were 0.2 to 3.0 s, except the full frame
(+test=frame, 512,000 cycles), which took 18 s, so all runs together take
about 27 s of the 40 s allowed.

2 Failures on the way
=====================

Four faults were found and fixed before the runs passed. The table below
lists them.

=============================== ================================ ==============================
Symptom                         Cause                            Fix
=============================== ================================ ==============================
CTRL, MEAN_DELTA, CORR_RHO2 and The first reset was asserted     The bench holds both resets
VAR_FLOOR read 0 after the      while the reset synchronizers    high until the synchronizers
first reset from an all-zero    still held 0, so no edge reached have settled, then asserts
start                           the gated registers              them
First access after ``hresetn``  The master started while the     The interface description
lost with OKAY                  slave's reset synchronizer still states that the master waits
                                held it in reset                 two HCLK edges; the bench
                                                                 does
Workload failed for some seeds  A job served from its look-ahead The collect stage takes a
(135 mean faults, 8 unchecked   record took the next job's lens  result only while the job
SIZE tiles)                     result off the queue, so every   waits for one (commit
                                later job got its corners one    c7f574c)
                                result late
Basic run failed on the RTL as  Stores through variable          One process per entry for
the sign-off's synthesis front  part-selects (result, pass and   those four stores (commit
end reads it (no request        request queues, collected        0ba96aa)
issued)                         corners) were read differently
                                by the two front ends
=============================== ================================ ==============================

The workload fault depended on when lane runs ended, which follows the
fabric's random latency, so only seeds 3, 4, 7, 9, 12, 13 and 20 to 23 of
the first thirty showed it. After the fix all thirty passed. The front-end
difference was found by replacing one unit at a time with its synthesized
reading, then comparing the corner unit's signals against the RTL's in the
same run.

3 Not checked
=============

No tile of any case is retired unchecked for STEP. A search of 160 camera
models and 640,000 tiles found none that a physical model produces, because
SIZE or EDGE applies first, so the STEP test is covered only by the
reference model's self-check and the control unit's own bench. The bench
cannot see B0's sticky bit or outstanding gate, which A0 lacks.
