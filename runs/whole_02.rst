.. ----------------------------------------------------------------------------
.. whole_02.rst : whole sign-off of A0 and B0, runs 21 and 27
.. ----------------------------------------------------------------------------

==============================================
Runs 21 and 27: whole sign-off of A0 and B0
==============================================

1 Runs
======

Run 21 was a whole ``signoff run`` on the layout of run 18, in the working
copy. It ended ``SIGNOFF FAIL gcv: 29 passed; failed: record``, because the
floorplan, spare and feed changes had moved the recorded figures
(cell area 659,284 against 672,840 um2, power 129.5 against 132.2 mW, setup
slack 1.031 against 0.722 ns, excepted endpoints 9,172 against 9,176). Every
other check passed, DRC and LVS included.

Run 27 is ``make signoff SIGNOFF_RECORD=--record`` from a fresh clone of
commit fe4ac35 with an empty build folder. It rebuilt A0 from synthesis to
GDS, ran the sign-off command on ``gcv`` and the project's checks, made B0
from A0's routed database, ran the sign-off command on ``gcv_b0`` and the
checks on B0, and wrote the hand-off views. The A0 layout came out equal to
run 18's (the same DEF checksum), so runs 18, 21 and 27 describe one
layout. Both sign-off runs renewed ``runs/signoff.csv``, so their record
check reads N/A.

2 A0
====

The sign-off command ended::

    SIGNOFF PASS gcv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The table below gives the main figures of the A0 run.

=============================== ============================================
Figure                          Run 27
=============================== ============================================
setup slack, func, ss           +1.030 ns
setup slack, func, tt and ff    +4.113 ns and +4.610 ns
hold slack, func, ff, ss, tt    +0.097 ns, +0.349 ns, +0.170 ns
setup slack, shift, ss          +15.195 ns
hold slack, shift, ff           +0.097 ns
worst SRAM pin slew, ss, tt, ff 0.887 ns, 0.527 ns, 0.364 ns (limit 1.5)
power, workload, tt             129.5 mW, of which 63.5 mW the SRAMs
static IR drop, VDD and VSS     0.355% (6.40 mV) and 0.341% (6.14 mV)
die area                        5,602,755 um2 (goal at most 5,610,000)
cells                           43,910 logic cells, 53,828 placed
DRC, LVS, router, antennas      0 markers, 0 faults, 0 violations, 0
coverage, mutants               99.5% lines, 99.6% branches; 30 of 30 and
                                17 of 20
=============================== ============================================

The project's own checks on A0 all passed, each with its bad case failing
as it should:

.. code-block:: text

   PASS clk insertion 2.679 to 3.045 ns, window 2.6 to 3.2 ns
   PASS clk skew 0.366 ns, at most 0.6 ns
   PASS utilization 45.9% (cells with taps 718677 um2, macros 1804117 um2,
        core 5502263 um2), at most 46.0% routed
   PASS 141635 of 141635 standard-cell points on a 5 um raster within 75 um
        of a spare group along each axis, farthest 73.9 um at (2148, 1218)
   B0 SITE CHECK PASSED
   SCAN SHIFT PASSED: 8 chains, 11444 flops, 3310 cycles at 40.0 ns
   FOUR-STATE PASSED: every control output known after reset

3 B0
====

The metal-only change used 3 spare MUX2s for the outstanding limit and a
spare flop with 17 spare gates for UNCHECKED (``doc/spare_map.rst``), and
rerouted 103 nets. The sign-off command ended::

    SIGNOFF PASS gcv_b0: 30 passed; not applicable: rebuilt, levels, faults, record

Its frozen check found 0 changes of ports, pins, outline, placement, base
layers and clock tree, and the goals 0 cells added, removed, resized or
moved. The table below compares B0 with A0.

=============================== ==================== ====================
Figure                          A0                   B0
=============================== ==================== ====================
setup slack, func, ss           +1.030 ns            +0.545 ns
hold slack, func, ff            +0.097 ns            +0.097 ns
setup and hold slack, shift     +15.195, +0.097 ns   +15.194, +0.097 ns
worst SRAM pin slew, ss         0.887 ns             0.887 ns
IR drop, VDD and VSS            0.355%, 0.341%       0.355%, 0.341%
verdict latency, tile interval  94, 127.16 cycles    94, 127.16 cycles
outstanding slots, most         12                   8
coverage, lines and branches    99.5%, 99.6%         99.4%, 99.4%
mutants                         30 of 30, 17 of 20   28 of 30, 17 of 20
=============================== ==================== ====================

B0's worst setup path is the new STATUS read path, from
``u_ahb_slave.reg_word[7]`` to ``u_regs.reg_rdata[4]`` at +0.545 ns. The
allocator path keeps +1.265 ns in the router's own extraction (the change
script's report). The project's checks on B0 passed:

.. code-block:: text

   PASS clk insertion 2.679 to 3.045 ns, window 2.6 to 3.2 ns
   PASS clk skew 0.366 ns, at most 0.6 ns
   LAYOUT CHECK PASSED
   SCAN SHIFT PASSED: 8 chains, 11444 flops, 3310 cycles at 40.0 ns
   FOUR-STATE PASSED: every control output known after reset
   GDS XOR PASSED: 29 layers through licon1 equal
   222 groups, 21 gates used (change limit 3 gates, change unchecked 18 gates)
   SPARE MAP PASSED
   GDS XOR failed the moved cell, as it should
   spare map passed the matching use and failed the bad one, as it should

4 Misses and what went unchecked
================================

* ``equiv-b0``, the project's own equivalence job of B0's routed netlist
  against the patched RTL, gives no answer. Two earlier attempts ended
  INCONCLUSIVE after 600 s and 1668 s. In run 27 the job was stopped by hand
  after 30 s so that the B0 sign-off could finish in the session, and make
  counted it as failed. It stands in ``signoff/pending`` as ``equiv_b0``.
  The sign-off command's own equiv and rtl checks passed on B0.
* The ``make signoff`` run ended ``signoff: 24 passed, 1 failed`` (the
  failed step is equiv-b0) after 2 h 21 min. The hand-off views of both
  revisions were written.
* On B0, mutants 10 and 32 survive, because no B0 run keeps slots 8 to 11
  busy under the limit of eight.
* Density fill was not checked by the sign-off DRC run (its note).
* ``signoff run --release`` was not run on either configuration.
