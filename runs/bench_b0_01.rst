.. ----------------------------------------------------------------------------
.. bench_b0_01.rst : first testbench and function checks of stepping B0
.. ----------------------------------------------------------------------------

=====================================================
Run B0-1: testbench of stepping B0
=====================================================

1 Bench
=======

The B0 testbench is the A0 testbench with its own patch applied. The patch
adds one included file of B0 checks and changes six lines of the A0 bench.
It keeps the twelve runs of A0, which is the most the sign-off command
allows, so the B0 cases ride in four of them. The table below lists them.

=================== ==========================================================
Run                 B0 content
=================== ==========================================================
``unchecked``       every single tile clears STATUS[4] first and expects it
                    set exactly for SIZE and EDGE; a SIZE tile and an EDGE
                    tile each set it and its counter, a write of 0 and a W1C
                    of the other bits keep it, IRQ_ENABLE stays four bits and
                    ``irq`` stays low, a W1C of bit 4 clears it; a W1C in the
                    cycle of an EDGE retirement leaves it set, one cycle
                    earlier too, one cycle later clears it
``latency``         R1 at the limit: seven abandoned tiles and one look-ahead
                    hold eight windows, tile (1, 0) of camera 0 runs on its
                    look-ahead record (92 cycles), its own look-ahead waits as
                    the ninth request and then serves tile (2, 0)
``resets``          STATUS[4] set, eight windows held and a ninth waiting,
                    then ``hresetn`` alone (all kept, the request goes once a
                    window is answered), ``rst_n`` alone and both resets
                    (STATUS at its reset value, no request survives)
``slots``           the same ninth request, checked tiles before and after,
                    then five more waiting requests, one more than
                    ``RD_CREDITS`` (S5); prints ``FIGURE outstanding_slots``
=================== ==========================================================

In every run a monitor fails if the fabric model ever holds more than eight
windows in flight. A waiting request is checked for 300 cycles: no request
on the link, STATUS showing 8 outstanding with 4 credits. Once a held window
is answered, the request must follow its last beat within 8 cycles (4 were
seen in every case) and carry the lowest free slot as its tag, so a slot
taken while waiting would show. The tile whose window waited is then checked
against the reference model.

The cycle of a W1C write is found from ``irq`` with IRQ_ENABLE at RETIRED and
RETIRED already set. A write before the retirement dips ``irq`` for as many
cycles as it is early, a write in the same cycle leaves it high, and a later
write drops it. The tile is moved in steps of one cycle until the write meets
the retirement (the write itself can only move in HCLK steps).

Two A0 runs needed new expectations. The table below lists them.

=================== =================================== ======================
Run                 A0 expectation                      B0 change
=================== =================================== ======================
``unchecked``       STATUS[4] reads 0 after every tile  clears bit 4 with the
                                                        others before a tile,
                                                        expects it for SIZE
                                                        and EDGE
``slots``           twelve slots outstanding, printed   replaced by the limit
                    as ``outstanding_slots 12``         run above, which
                                                        prints 8
=================== =================================== ======================

2 Results
=========

``make b0-sources`` and ``signoff run signoff/gcv_b0.toml --only
lock,design,bench,coverage,mutants`` gave::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 8 s
    PASS  bench        16 of 16 items passed, 248 s
    PASS  coverage     3 of 3 items passed, 268 s
    PASS  mutants      2 of 2 items passed, 720 s
            pass all: 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
            pass control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)
    SIGNOFF PARTIAL gcv_b0 (not signed off): 5 passed

Lines were covered at 99.428% and branches at 99.436%. The figures of the
two steppings are compared in the table below.

================================ ========= =========
Figure                           A0        B0
================================ ========= =========
bench_verdict_latency_cycles     94        94
bench_tile_interval_cycles       127.16    127.16
bench_outstanding_slots          12        8
================================ ========= =========

The twelve runs took 21.2 s together in the simulator, 20.9 s of it the
full frame.

3 B0 bench on A0
================

The B0 bench was run once on the A0 RTL. Five runs failed and seven passed,
as listed below.

=================== ====================================================
Run                 First failures on A0
=================== ====================================================
``unchecked``       STATUS 0x00004008 after an EDGE tile (bit 4 clear)
``latency``         9 windows in flight; the look-ahead of camera 0 issued
                    at once, 17 requests where 16 were expected, STATUS
                    showing 9 outstanding
``resets``          STATUS[4] clear after an EDGE tile; 9 windows in
                    flight at the limit, before each reset
``slots``           9 windows in flight; the ninth request issued at once
``drops``           9 windows in flight while the fabric was stalled
=================== ====================================================

``basic``, ``faults``, ``workload``, ``scatter``, ``model_write``, ``frame``
and ``ahb_resets`` pass on A0, because their traffic never needs a ninth
window or shows STATUS[4].

4 Open
======

Survivors 10 and 32 of A0 return in B0. Both need slots 8 to 11 in use, which
only the A0 twelve-slot run gave, and the limit stops that run. Survivors
92, 103 and 104 remain, as in A0. No tile is unchecked for STEP, so the rule
that STEP leaves STATUS[4] clear is not tested. The frozen check and the goals
on cells need the B0 layout and were not run.
