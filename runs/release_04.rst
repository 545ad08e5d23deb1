.. ----------------------------------------------------------------------------
.. release_04.rst : release 2.0, runs 52 and 53
.. ----------------------------------------------------------------------------

=====================================================
Runs 52 and 53: release 2.0 of A0 and B0, both grades
=====================================================

1 Runs
======

Release 2.0 adds the 100 MHz grade on the die of release 1.2. Its RTL was
frozen at commit a17f6d3 for the reasons of ``grade100_01.rst`` (runs 43 to
49). It changes every layer of A0, so A0 and B0 replace release 1.2's as a
pair.

Run 52 is ``make signoff SIGNOFF_RECORD=--record`` from a fresh clone of
commit 7ab1303 with an empty build folder. It rebuilt A0 from synthesis to
GDS, ran the sign-off command on ``gcv`` and ``gcv_100`` and the project's
checks, made B0 from A0's routed database, synthesized the patched RTL and
proved the routed B0 netlist equal to it, ran the sign-off command on
``gcv_b0`` and ``gcv_b0_100`` and the checks on B0, and wrote the hand-off
views of both revisions. Its final DEFs of A0 and B0 are byte for byte those
of run 50 (SHA-256 9976c0c93597918f... and aa1ba2ebab398673...), so run 50's
picture (``final_03.png``) shows this layout. The whole run took 2 h 14 min.

While B0's grade 100 run was in its DRC step, two release runs of run 53
ran beside it, and the machine ran out of memory: the kernel ended that
sign-off run (``Killed``), and run 52's last line reads::

    signoff: 33 passed, 1 failed

The failed step is that run alone. It was started again on the same build
with ``--record`` once one release run had ended (run 52b below), and no
more than two sign-off runs were run at once after that. Every other step
of run 52 passed, each own check with its bad cases failing as it should.

While run 52 made B0, the clone was brought to commit 837e7c4, which
changes only the hand-off (the views of both grades), the CI's disk check
and documents. Its later steps ran from that commit, so its hand-off step
wrote the views of both grades. The new check of the hand-off views
(``test-compare-liberty``), which run 52's list of steps did not yet hold,
was run on its views afterwards.

Run 53 is ``signoff run --release`` on all four configurations of run 52's
build at commit f73142b, the release commit, each with its own output
folder. A first set at commit 837e7c4 ended with the same verdicts for
``gcv``, ``gcv_100`` and ``gcv_b0`` (the three lines marked 837e7c4 below).
At f73142b the first release run of ``gcv_b0_100`` was ended by the kernel
in its DRC step, again for lack of memory, when a third sign-off run had
been started beside two in their DRC steps; it was run again with one other
beside it. Two sign-off runs at once fit the machine's 47 GB, and three do
not, even when two are in their DRC steps.

2 Verdicts
==========

The verdict lines are given below.

::

    run 52   SIGNOFF PASS gcv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    run 52   SIGNOFF OPEN gcv_100 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim;
             not applicable: frozen, rebuilt, levels, faults, record
    run 52   SIGNOFF PASS gcv_b0: 30 passed; not applicable: rebuilt, levels, faults, record
    run 52b  SIGNOFF OPEN gcv_b0_100 (not signed off): 26 passed; open: bench, coverage, mutants, gatesim;
             not applicable: rebuilt, levels, faults, record
    run 53   SIGNOFF PASS gcv: 30 passed; not applicable: frozen, rebuilt, levels, faults
    run 53   SIGNOFF FAIL gcv_100 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim;
             not applicable: frozen, rebuilt, levels, faults
    run 53   SIGNOFF PASS gcv_b0: 31 passed; not applicable: rebuilt, levels, faults
    run 53   SIGNOFF FAIL gcv_b0_100 (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim;
             not applicable: rebuilt, levels, faults
    837e7c4  SIGNOFF PASS gcv: 30 passed; not applicable: frozen, rebuilt, levels, faults
    837e7c4  SIGNOFF FAIL gcv_100 (not signed off): 26 passed; failed: bench, coverage, mutants, gatesim;
             not applicable: frozen, rebuilt, levels, faults
    837e7c4  SIGNOFF PASS gcv_b0: 31 passed; not applicable: rebuilt, levels, faults

Grade 80 passes in full on both revisions, at sign-off and at release. At
grade 100 every item passes but the locked bench's AHB reset run
(``test=ahb_resets,seed=11``) on the RTL and on both netlists, and
coverage and mutants, which need every bench run to pass. Those items are
listed in ``signoff/pending``, so the sign-off runs end OPEN; a release run
allows nothing open, so the release runs of grade 100 end FAIL on them
alone. ``grade100_02.rst`` gives the cause: in sweep 4 of that run both
resets cut a CTRL write, the bench's master issues it after both resets as
an ordinary transfer, and at 10 ns the core is ready by then (specification
2.2) and applies it, where the bench expects the reset value. The bench is
locked and held fixed.

3 Figures
=========

The main figures of both revisions at both grades are given below, with
release 1.2 (run 41) at 80 MHz for comparison. Slack is the worst of each
mode and corner.

=============================== ========= ========= ========= ========= =========
Figure                          1.2 A0    2.0 A0    2.0 B0    2.0 A0    2.0 B0
                                80 MHz    80 MHz    80 MHz    100 MHz   100 MHz
=============================== ========= ========= ========= ========= =========
Setup, func, ss (ns)            +0.762    +2.720    +2.721    +0.220    +0.221
Setup, func, ff (ns)            +4.691    +4.595    +4.595    +2.521    +2.521
Hold, func, ff (ns)             +0.094    +0.076    +0.076    +0.076    +0.076
Hold, func, ss (ns)             +0.354    +0.377    +0.377    +0.377    +0.377
Setup, shift, ss (ns)           +14.413   +15.452   +15.452   +15.452   +15.452
Power, workload (mW)            104.72    106.13    106.13    123.32    123.33
Clock network (mW)              23.58     24.72     24.72     30.80     30.81
IR drop VDD (%)                 0.237     0.235     0.235     0.281     0.281
Logic cells                     43,967    46,583    46,263    46,583    46,263
Clock slew, typical (ps)        126.7     137.5     138.7     137.5     138.7
Latency, interval (cycles)      94,       94,       94,       94,       94,
                                127.16    127.16    127.16    127.44    127.44
Coverage, lines and branches    99.5,     99.5,     99.5,     not       not
(%)                             99.6      99.6      99.6      judged    judged
Mutants, all and control (%)    100, 85   100, 85   100, 85   not       not
                                                              judged    judged
=============================== ========= ========= ========= ========= =========

The worst setup path at both grades runs in the verdict unit, from
``u_verdict.multiplicand[22]`` into the first carry-save stage of its
multiplier, and the worst hold path from the input ``rd_rsp_tag[2]`` to
``u_fetch.response_tag[2]`` (run 50, the same layout). The SRAM reads at the
half cycle of 10 ns have +1.701 ns at the 1.10 derate and +1.312 ns at 2.0
(run 50).

The own checks of run 52 read, on A0 (B0 the same where not named):

::

    PASS clk insertion 2.682 to 3.136 ns, window 2.6 to 3.2 ns
    PASS clk skew 0.454 ns, at most 0.6 ns
    PASS utilization 45.9% (cells with taps 720119 um2, macros 1804117 um2, core 5502263 um2)
    PASS spare cells 20832 um2, 3.15% of the cell area without taps, at least 2.0%
    PASS grant slack 2.449 ns, at least 1.5 ns
    PASS count bit slack 4.255 ns, at least 1.5 ns
    PASS STATUS read select slack 2.835 ns, at least 2.5 ns
    PASS read data bit 4 slack 2.828 ns, at least 2.5 ns
    SRAM GATES: worst enable slack 3.474 ns
    SCAN SHIFT PASSED: 8 chains, 11539 flops, 3328 cycles at 40.0 ns      (A0 and B0)
    FOUR-STATE PASSED: every control output known after reset            (A0 and B0)
    ALLOC PASSED                                   (A0 and B0 routed netlists)
    current density: PASS, worst via4 0.359 of the limit on VSS, 0.290 on VDD
                     (grade 100 currents, A0 and B0)
    GDS XOR PASSED: 29 layers through licon1 equal                       (B0)
    SPARE MAP PASSED                                                     (B0)
    equiv-b0 rtl, layout, copies: exit 0                                 (B0)
    B0 change script at 10 ns: slow corner setup +0.831 ns, hold +1.270 ns
                     through the touched nets

B0 uses 4 spare gates for the outstanding limit and 15 gates and a flop for
UNCHECKED, which the spare map counts as 4 and 16 of 30 per change.

Power at the typical and fast corners (``make power-corners`` on run 52's
A0 with each grade's activity), 5 mW per SRAM included:

================= ============= ============= ============= =============
Corner            Grade 80 (mW) Of typical    Grade 100     Of typical
                                              (mW)
================= ============= ============= ============= =============
tt, 1.80 V, 25 C  106.12        1.000         123.32        1.000
ff, 1.95 V, -40 C 114.94        1.083         134.29        1.089
ff, 1.95 V, 100 C 118.43        1.116         138.45        1.123
================= ============= ============= ============= =============

The worst grid cut at the fast corner of grade 100 would then reach about
0.40 of its limit, within the 0.8 of the own target.

The hand-off wrote each corner's Liberty view with the constraints of both
grades. On both revisions the two agreed at all three corners (largest
difference 0.00001 ns), so one view a corner serves both grades, and
``grades.txt`` says so; ``test-compare-liberty`` failed both of its bad
copies.

4 Not checked or not met
========================

* Grade 100: the locked bench's AHB reset run fails (4 errors), and coverage
  and mutants are not judged at 10 ns. They are listed in
  ``signoff/pending``.
* Power at the slow corner was not measured in this run.
* What release 1.2 left unchecked still is: the current density of the
  signal nets, dynamic drop and peak currents, the chip's grid, and density
  fill, which is left to the chip. The SRAMs' power and timing rest on their
  typical views and the 5 mW that the limits add for each.
