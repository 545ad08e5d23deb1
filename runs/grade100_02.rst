.. ----------------------------------------------------------------------------
.. grade100_02.rst : sign-off of the release 2.0 candidate, runs 50 and 51
.. ----------------------------------------------------------------------------

=====================================================
Runs 50 and 51: sign-off of the release 2.0 candidate
=====================================================

1 Runs
======

Run 50 is ``make signoff SIGNOFF_RECORD=--record`` from a fresh clone of
commit c9eee04 with an empty build folder. Its A0 DEF equals that of run 49
byte for byte, and its B0 DEF equals the B0 that the change script made on
run 49's layout. The run was stopped at the start of B0's grade 100
sign-off run so that the session's work could land, so that run, B0's own
checks and the hand-off views of run 50 were not reached (section 4).

Run 51 is the whole ``signoff run`` on ``gcv_b0_100`` for that same B0,
from run 49's build folder, with the change script's B0 and a B0 synthesis
made there, and the base-layer XOR and spare map of that B0. Run 51's
folder has no lock beside it, so its lock check reads N/A. Every other check
ran.

The picture below, drawn by ``flow/picture.tcl`` with
``PICTURE_DENSITY_UM=20``, shows run 50's routed A0 with its placement
density. The logic sits in the west and centre, between the tile buffer,
the banks' west and south edges and the corner memories, as in release 1.2,
and the east half south of the banks holds only spare groups.

.. image:: final_03.png
   :width: 480

2 Verdicts
==========

The verdict lines are given below.

::

    run 50  SIGNOFF PASS gcv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    run 50  SIGNOFF FAIL gcv_100 (not signed off): 25 passed; failed: bench, coverage, mutants, gatesim
    run 50  SIGNOFF PASS gcv_b0: 30 passed; not applicable: rebuilt, levels, faults, record
    run 51  SIGNOFF FAIL gcv_b0_100 (not signed off): 25 passed; failed: coverage, mutants, record;
            open: bench, gatesim; not applicable: lock, rebuilt, levels, faults

Run 50 read a ``signoff/pending`` without rows, and run 51 one with the
bench rows, so run 51 reports the bench and gate-level runs as open. Its
record check failed because ``runs/signoff.csv`` has no row for
``gcv_b0_100`` yet.

At 100 MHz the only failing item is the locked bench's AHB reset run,
``test=ahb_resets,seed=11``, on the RTL and on both netlists, and coverage
and mutants, which need a passing bench, did not run::

    fail run/test=ahb_resets,seed=11: BENCH FAIL 4 errors, first: sweep 4 at -14.6 ns:
         CTRL after rst_n: 0x004 reads 0x00000001, expected 0x00000002

In sweep 4 both resets cut a CTRL write. A copy of the bench with one added
print (not committed) gave, for the two failing points, an OKAY response
with the address phase taken 114 ns after the resets were asserted, 54 ns
after their release, so the write is an ordinary transfer after both
resets. At 100 MHz the core is ready when it arrives and applies it. At
80 MHz it is not yet ready and the slave answers ERROR. The bench expects
CTRL to keep its reset value at every point of that sweep. The RTL of
release 1.2 gives the same 4 errors at 10 ns, so the item does not come
from this release's changes. The bench is held fixed, and the item is
listed in ``signoff/pending`` for ``gcv_100`` and ``gcv_b0_100``.

3 Figures
=========

The figures of A0 from run 50 are given in the table below, with release
1.2 (run 41) for comparison. Power is the workload's at the typical corner
with the 5 mW per SRAM that the limits add.

============================== ============= ============= ============= 
Figure                         1.2, 80 MHz   2.0, 80 MHz   2.0, 100 MHz
============================== ============= ============= =============
Setup, functional, ss (ns)     +0.762        +2.720        +0.220
Setup, functional, ff (ns)     +4.691        +4.595        +2.521
Hold, functional, ff (ns)      +0.094        +0.076        +0.076
Hold, functional, ss (ns)      +0.354        +0.377        +0.377
Setup, shift, ss (ns)          +14.413       +15.452       +15.452
Hold, shift, ff (ns)           +0.094        +0.076        +0.076
Power (mW), goal 115 / 135     104.72        106.13        123.32
Clock network (mW), 28 / 35    23.58         24.72         30.80
Internal / switching (mW)      48.62 / 20.99 49.62 / 21.39 61.62 / 26.59
IR drop, worst rail            0.237%        0.235%        0.281%
Logic cells                    43,967        46,583        46,583
Routed utilization             45.6%         45.9%         45.9%
Clock slew, typical (ps)       126.7         137.5         137.5
Latency, interval (cycles)     94, 127.16    94, 127.16    94, 127.44
Coverage (lines, branches)     99.5, 99.6    99.5, 99.6    not run
Mutants, control mutants       100%, 85%     100%, 85%     not run
============================== ============= ============= =============

The worst setup path at both grades runs in the verdict unit, from
``u_verdict.multiplicand[22]`` into the first carry-save stage of its
multiplier (``stage_row0[25]``), and the worst hold path from the input
``rd_rsp_tag[2]`` to ``u_fetch.response_tag[2]``. ``scripts/sram_margin.tcl``
on run 50's netlist and extraction at 10 ns gave the SRAM reads, which have
the half cycle after the falling edge, a worst slack of +1.701 ns at the
signed 1.10 derate and +1.312 ns at 2.0 (``u_tile_buf``, port 1).

The own checks of run 50 on A0 all passed, each with its bad cases failing:

::

    PASS clk insertion 2.682 to 3.136 ns, window 2.6 to 3.2 ns
    PASS clk skew 0.454 ns, at most 0.6 ns
    PASS utilization 45.9% (cells with taps 720119 um2, macros 1804117 um2, core 5502263 um2)
    PASS grant slack 2.449 ns, at least 1.5 ns
    PASS count bit slack 4.255 ns, at least 1.5 ns
    PASS STATUS read select slack 2.835 ns, at least 2.5 ns
    PASS read data bit 4 slack 2.828 ns, at least 2.5 ns
    SRAM GATES: worst enable slack 3.474 ns
    SCAN SHIFT PASSED: 8 chains, 11539 flops, 3328 cycles at 40.0 ns
    FOUR-STATE PASSED: every control output known after reset
    ALLOC PASSED (A0 routed netlist)
    current density: PASS, every segment and cut within 0.8 of its average limit
        (100 MHz currents: worst via4 0.359 of the limit on VSS, 0.290 on VDD)

B0 at 80 MHz (run 50) read setup +2.721 ns at the slow corner and +4.595 ns
at the fast one, hold +0.076 ns, shift setup +15.452 ns, 106.13 mW with
24.72 mW in the clock network, IR drop 0.235%, coverage 99.5% and 99.6%,
and mutants 100% and 85% (control). B0 at 100 MHz (run 51) read setup +0.221 ns at the slow corner and +2.521 ns
at the fast one, hold +0.076 ns, shift setup +15.452 ns, 123.33 mW with
30.81 mW in the clock network, IR drop 0.281%, 46,263 logic cells and a
clock slew of 138.7 ps, with the same latency and interval as A0. B0's own
checks on run 49's folder with run 51's extraction passed: insertion 2.682
to 3.136 ns, skew 0.454 ns, utilization 45.9%, scan shift through 8 chains,
four-state, the allocator testbench on the routed B0 netlist, and grid
current at 100 MHz (worst via4 0.359 of the limit).

B0 was made by the change script with 4 spare gates for the limit and 15
gates and a flop for UNCHECKED (the map counts 4 and 16 gates of 30), its
own setup check passing at 10 ns (+0.831 ns on the allocator path). The
change script's bad case failed, and the three equivalence jobs (rtl,
layout, copies) all exited 0. On run 49's folder the base-layer XOR read 29
layers through licon1 equal, and the spare map passed with its bad case
failing.

4 Not run or not finished
=========================

* B0's grade 100 sign-off run in run 50, B0's own checks in run 50 and the
  hand-off views were stopped or not reached. Run 51 and B0's own checks on
  run 49's folder stand in for the first two on the same B0 DEF, and
  ``runs/signoff.csv`` has no row for ``gcv_b0_100`` yet.
* ``signoff run --release`` was not run on any configuration.
* Power at the fast corners was not measured at 100 MHz.
