.. ----------------------------------------------------------------------------
.. bench_b0_02.rst : B0 bench run with slots 8 to 11 in use
.. ----------------------------------------------------------------------------

=====================================================
Run 28: B0 slots run with all twelve slots in use
=====================================================

1 Cause
=======

Mutants 10 and 32 of the general draw survived on B0 (run 24). Mutant 10
makes slot 10's last-word compare use slot 8, and mutant 32 inverts bit 3 of
entry 5's bound slot. A0 kills both with its twelve-slot run, which holds
twelve windows outstanding against a stalled fabric. The B0 limit of eight
outstanding windows stops that run, and no other B0 run put slots 8 to 11 in
use.

A COMPLETE slot is not outstanding, so B0 can still have all twelve slots in
use while at most eight are REQUESTED. The ``slots`` run of the B0 bench
(commit 8b67245) gained a last phase that builds this case.

2 The new phase
===============

The phase starts from a core reset with the workload configuration. The
steps are listed in the table below.

==== =========================================================================
Step Traffic
==== =========================================================================
1    tile 0 of each camera, with look-ahead off
2    an abandoned tile takes slot 0, tile 1 of camera 3 leaves its look-ahead
     record on slot 1 (held), two more abandoned tiles take slots 2 and 3
3    tiles 1 to 3 of cameras 0 to 2 fill the eight entries in order; slots 4
     to 7 are granted and held, and four requests wait at the limit
4    slots 4 to 7 get every beat but the last, then their last beats
     together, so they complete within a few cycles and the four waiting
     requests take slots 8, 9, 10 and 11
5    the record of camera 3 (slot 1) is answered while every tile window is
     held, and no tile may retire
6    the held windows are answered one at a time: slot 10 while slot 8 is
     still held, then 11, then 9 (entry 5), then 8
7    the abandoned windows are answered, and tile 2 of camera 3 runs on its
     record
==== =========================================================================

Every request's tag is checked against the lowest-free-slot rule (0, 1, 1,
2, 3, 4 to 7, then 8 to 11). Each waiting request must follow the n-th last
beat within 8 cycles (4 were seen). STATUS must show 8 outstanding and 4
credits at both waiting points and 7 once the record is complete, and the
monitor of windows in flight stays at 8. The tiles on slots 8 to 11 and the
tile on the record are each compared with the reference model in LAST_TILE
and all five sums. The tiles on slots 4 to 7 retire about 64 cycles apart,
too close to read all sums of each, so for them LAST_TILE alone is compared
and the sums of the last one. The totals at the end are CNT_CHECKED +14,
CNT_DROPPED +6, CNT_LOOKAHEAD_USED +1 and CNT_LOOKAHEAD_WASTED +0, with no
fault or unchecked bit and the link idle after 18 requests.

The check was seen to fail on two bad expectations in a scratch copy of the
bench. With the expected tag of the waiting requests moved up by one, the
run ended ``BENCH FAIL 4 errors, first: slots, slots 8 to 11: request 13 has
tag 8, expected 9``. With the wrong tile expected at slot 10, it ended on
``LAST_TILE 0x80000003, expected 0x80010003``.

3 Results
=========

``signoff run signoff/gcv_b0.toml --only lock,design,bench,coverage,mutants``
on the new patch gave::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 136 s
    PASS  coverage     3 of 3 items passed, 136 s
    PASS  mutants      2 of 2 items passed, 424 s
    figures: bench_tile_interval_cycles=127.16 bench_verdict_latency_cycles=94
             bench_outstanding_slots=8 lines_percent=99.50 branches_percent=99.58
             mutants_percent=100 control_mutants_percent=85

The two mutants are caught by the ``slots`` run (seed 12), with these first
failures::

    10: upper slots, slot 10 with slot 8 held: CNT_CHECKED moved by 0 after
        tag 10 was answered, expected 1
    32: upper slots: CNT_CHECKED with only the record of camera 3 complete:
        0x020 reads 0x0000000a, expected 0x00000009

The figures before and after are compared in the table below.

================================ ============ ============
Figure                           run 24       run 28
================================ ============ ============
general draw caught              28 of 30     30 of 30
control draw caught              17 of 20     17 of 20
lines covered                    99.43%       99.50%
branches covered                 99.44%       99.58%
``slots`` run, simulated time    91 us        198 us
================================ ============ ============

4 Open
======

Survivors 92, 103 and 104 of the control draw remain, as on A0. The rule
that STEP leaves STATUS[4] clear is checked by the ``step`` case, which the
``unchecked`` run plays with STATUS read after every tile. Gate-level simulation of the new phase was not part of this run. It runs
in the gatesim check of every whole B0 sign-off run.
