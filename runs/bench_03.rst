.. ----------------------------------------------------------------------------
.. bench_03.rst : AHB reset expectation, port gates, freed-below case
.. ----------------------------------------------------------------------------

======================================================
Runs 54 and 55: the bench's reset expectation and gaps
======================================================

1 Cause
=======

Release 2.0 failed at 10 ns on one item alone, the AHB reset run (runs 50
and 52). In sweep 4 both resets cut a CTRL write at offsets of -12.4 and
-6.5 ns. The master holds its address phase until two HCLK edges after the
release, so the write is an ordinary transfer after both resets. At 10 ns the
core is ready by then, the slave answers OKAY and the core applies the
write, while the sweep expected CTRL to keep its reset value 0x2 whatever
the response::

    ERROR 586739.0 ns: sweep 4 at -12.4 ns: CTRL later: 0x004 reads 0x00000001, expected 0x00000002 under mask 0xffffffff
    BENCH FAIL 4 errors, first: sweep 4 at -12.4 ns: CTRL after rst_n: 0x004 reads 0x00000001, expected 0x00000002 under mask 0xffffffff

At 12.5 ns the core is not yet ready at that edge and the slave answers
ERROR, so the expectation held only by the timing of one grade. The design
behaves as the specification (section 2.2) allows, and the bench was wrong.

2 Fix
=====

The sweep now derives CTRL from the transfer's own response and timing. A
write that both resets cut and that was answered OKAY after them must hold
0x1, right after the core is ready and 30 HCLK cycles later. A write answered
ERROR or abandoned, or answered OKAY before the resets, must leave 0x2.
Every other check of the sweep is unchanged, and each sweep prints its
outcomes. The interface document (section 4) now gives the outcome of a
transfer taken right after both resets, and the signal and edge that decide
it.

Three further gaps of the bench were closed at the same time.

* The SRAM port gate rule (specification 10.1) is checked by a checker bound
  to both wrappers (``tb/gcv_port_gate_check.sv``), which counts every gated
  port clock edge. ``make port-gates`` runs 23 runs of the testbench with it.
* The allocator testbench frees slot 0 in the cycle of a grant (``freed
  below``): the ports show tag 6, then tag 0 one cycle later.
* ``make power-corners`` includes the slow corner.

3 Results
=========

Run 54 is the project's own runs on the RTL and on run 52's A0 layout. Run
55 is the sign-off command's function checks on the build of run 52 (A0 and
B0 at 10 ns, ``--only lock,design,bench,gatesim,coverage,mutants``, and A0's
bench at 12.5 ns).

Sweep outcomes of the sign-off bench (run 55)::

    sweep 4 outcomes at 12.5 ns: 23 OKAY before the reset, 2 ERROR after it, 21 abandoned across it
    sweep 4 outcomes at 10.0 ns: 23 OKAY before the reset, 2 OKAY after it, 21 abandoned across it

Each grade shows one outcome for the two transfers taken after both resets.
No points were added to force the other. The counts of every sweep are in
the verification plan, section 2.

Function checks at 10 ns (run 55)::

    gcv_100     PASS  bench        16 of 16 items passed, 53 s
                PASS  coverage     3 of 3 items passed, 66 s
                PASS  mutants      2 of 2 items passed, 321 s
                PASS  gatesim      24 of 24 items passed, 429 s
    gcv_b0_100  PASS  bench        16 of 16 items passed, 60 s
                PASS  coverage     3 of 3 items passed, 66 s
                PASS  mutants      2 of 2 items passed, 299 s
                PASS  gatesim      24 of 24 items passed, 395 s

The table below gives the figures before and after.

=============================== ======================== ========================
Item at 10 ns                   Release 2.0 (run 52)     Runs 54 and 55
=============================== ======================== ========================
AHB reset run                   4 errors, RTL and both   pass, RTL and both
                                netlists                 netlists
Coverage, A0 (lines, branches)  not judged               99.51%, 99.56%
Coverage, B0                    not judged               99.51%, 99.56%
Mutants, A0 (all, control)      not judged               30 of 30, 17 of 20
Mutants, B0                     not judged               30 of 30, 17 of 20
Control survivors               (92, 103, 104 at 80 MHz) 92, 103, 104
Slow-corner power, 80 / 100 MHz not measured             94.36 / 108.61 mW
=============================== ======================== ========================

The slow corner draws 0.889 of the typical power at 80 MHz and 0.881 at
100 MHz, with the SRAMs at their typical figure plus 5 mW each.

4 Bad cases
===========

Each new or changed check was seen to fail on a bad copy of the RTL.

* ``make test-ahb-resets``. A slave that replays a write that it answered
  ERROR fails at both periods (``sweep 2 at 1.3 ns: CTRL later: 0x004 reads
  0x00000001, expected 0x00000002`` at 12.5 ns, the same at -12.4 ns at
  10 ns). A slave that answers OKAY to a transfer that found the core not
  ready fails at both (``sweep 2 at -12.4 ns: OKAY for a transfer that rst_n
  cut before the core could take it``). A core that drops the writes of its
  first 16 cycles after it is ready fails at 10 ns (``sweep 4 at -12.4 ns:
  CTRL after rst_n: 0x004 reads 0x00000002, expected 0x00000001``).
* ``make test-port-gates``. The tile buffer's port 0 gate held open gave
  11,560 violations, a corner memory's port 1 without its closing edge 337,
  and the 512-word port 0 gates without the test enable 314. The testbench
  alone passes all three.
* ``make test-alloc``. A pick that always moves to the second lowest free
  slot gives tag 6 to two grants (``freed below: grants 23 and 24 both have
  tag 6``).

5 Unchecked
===========

* The third AHB bad case passes at 12.5 ns, because there every transfer
  taken after both resets is refused before it reaches the core. A slave
  that applies such a refused write at 10 ns, or a core that drops an
  accepted one at 12.5 ns, cannot arise in this run.
* Before this change the project's own runs of the main testbench had no
  time unit, so a 12.5 ns run used a 12 ns clock. ``make port-gates`` and
  ``make ahb-resets`` now give the bench its 1 ns / 1 ps unit.
* The port gate check runs on the RTL with zero-delay models, so the gate
  timing is left to ``make sram-gates`` and the sign-off timing.
* The allocator's freed-below case depends on two fixed latencies of the
  RTL. If either changes, the case fails rather than passing by chance.
