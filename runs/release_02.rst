.. ----------------------------------------------------------------------------
.. release_02.rst : release 1.1, runs 35 and 36
.. ----------------------------------------------------------------------------

==============================================
Runs 35 and 36: release 1.1 of A0 and B0
==============================================

1 Runs
======

Release 1.1 brings the supply grid of both revisions within 80% of the
technology LEF's average current limits (``grid_01.rst``). Its commit,
64d17a9, differs from commit db52aa8 in documents and in the picture script
only, so both build the same layout.

Run 35 is ``make signoff SIGNOFF_RECORD=--record`` from a fresh clone of
commit db52aa8 with an empty build folder. It rebuilt A0 from synthesis to
GDS, ran the sign-off command on ``gcv`` and the project's checks, made B0
from A0's routed database, synthesized the patched RTL and proved the routed
B0 netlist equal to it, ran the sign-off command on ``gcv_b0`` and the
checks on B0, and wrote the hand-off views of both revisions. It ended::

    signoff: 28 passed, 0 failed

after 62 minutes. The three new steps are the current density check on A0
and on B0 and its bad cases on A0. The renewed ``runs/signoff.csv`` equals
the committed one, which holds no IR figure. The final DEF of A0 has the
SHA-256 checksum 2b8a8d710074f623..., and B0's 1e1132eb906216c3....

Run 36 is ``signoff run --release`` on both configurations, on the build of
run 35 after the clone was brought to commit 64d17a9, each with its own
output folder. The two runs went side by side.

2 Verdicts
==========

The verdicts of both runs are listed below.

======================= ==================================================================
Run                     Last line
======================= ==================================================================
35, A0                  ``SIGNOFF PASS gcv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
35, B0                  ``SIGNOFF PASS gcv_b0: 30 passed; not applicable: rebuilt, levels, faults, record``
36, A0 release          ``SIGNOFF PASS gcv: 30 passed; not applicable: frozen, rebuilt, levels, faults``
36, B0 release          ``SIGNOFF PASS gcv_b0: 31 passed; not applicable: rebuilt, levels, faults``
======================= ==================================================================

The record check of run 35 reads N/A because that run renewed the record.
In run 36 it compared the figures with the committed record and passed
(18 of 18 items), and both reports mark the run as a release with no check
left out. The release runs took 32 and 33 minutes.

3 Figures
=========

Every main figure of release 1.0 is held. The A0 layout differs from
release 1.0's only in via4 and met5: the all-layer XOR against the GDS of
run 30, the release 1.0 build from a fresh clone of commit 62c9e86, found
every other layer equal (``make gds-xor-reference``, 82 s)::

    DIFFERS 71/44 71/44: 832 differing areas, at (2655.650, 1926.880) ...
    DIFFERS 72/20 72/20: 422 differing areas, at (1634.150, 131.680) ...
    GDS XOR PASSED: every drawn layer equal but those listed as DIFFERS

The table below gives the figures of run 35 that moved or are new, beside
release 1.0's. Both revisions have the same figures.

=============================== ===================== =====================
Figure                          Run 30 (1.0)          Run 35 (1.1)
=============================== ===================== =====================
IR drop, VDD                    0.355% (6.40 mV)      0.324% (5.84 mV)
IR drop, VSS                    0.341% (6.14 mV)      0.312% (5.62 mV)
worst via4 cut, VSS             1.096 of the limit    0.401 of the limit
worst via4 cut, VDD             0.821 of the limit    0.315 of the limit
worst met4 segment              0.300 (VDD)           0.267 (VSS)
worst met5 segment              0.175 (VSS)           0.192 (VSS)
=============================== ===================== =====================

The drop fell because the SRAM rings join the straps through three times
the cuts. The worst met5 segment, beside the east feed, carries a little
more because more of the ring's current now takes that strap. The table
below gives the figures that are held.

=============================== ============================================
Figure                          Run 35
=============================== ============================================
setup slack, func, ss           +1.030 ns (A0), +0.545 ns (B0)
setup slack, func, tt and ff    +4.113 ns and +4.610 ns
hold slack, func, ff            +0.097 ns
hold slack, func, tt and ss     +0.170 ns and +0.349 ns (removal)
setup slack, shift, ss          +15.195 ns (A0), +15.194 ns (B0), recovery
power, workload, tt             129.5 mW (1.109 times at ff_100C_1v95)
clock insertion, skew           2.679 to 3.045 ns, 0.366 ns
utilization, die area           45.9%, 5,602,755 um2
spare groups                    222, 3.16% of the cell area, within 75 um
coverage, lines and branches    99.5%, 99.6%
mutants                         30 of 30 and 17 of 20
verdict latency, tile interval  94 and 127.16 cycles
=============================== ============================================

The frozen check of B0 found 0 changes of ports, pins, outline, placement,
base layers and clock tree, and its goals read 0 cells added, removed,
resized or moved. B0's change used 3 spare MUX2 cells for the outstanding
limit and 17 gates and a flop for UNCHECKED, which the spare map counts as
3 and 18 against 30 for each change.

The LEF views of both revisions that ``make handoff`` wrote are byte for
byte those of release 1.0. Their pins are the 1.6 um straps from edge to
edge, and an obstruction covers the rest of the block on every layer up to
met5, so the wider straps over the SRAMs do not show in them.

4 Own checks
============

The project's checks on A0 passed, each with its bad case failing:

.. code-block:: text

   PASS clk insertion 2.679 to 3.045 ns, window 2.6 to 3.2 ns
   PASS clk skew 0.366 ns, at most 0.6 ns
   PASS utilization 45.9% (cells with taps 718677 um2, macros 1804117 um2,
        core 5502263 um2), at most 46.0% routed
   PASS spare cells 20832 um2, 3.16% of the cell area without taps, at least 2.0%
   PASS allocator slack 2.290 ns, at least 1.0 ns
   B0 SITE CHECK PASSED
   SCAN SHIFT PASSED: 8 chains, 11444 flops, 3310 cycles at 40.0 ns
   FOUR-STATE PASSED: every control output known after reset
   current density: PASS, every segment and cut within 0.8 of its average limit
   current density check failed both bad cases, as it should

The B0 steps and checks passed:

.. code-block:: text

   B0 ECO PASSED: 3 gates for the limit, 17 gates and a flop for UNCHECKED
   B0 change checks failed the bad case, as they should
   equiv-b0 rtl: exit 0
   equiv-b0 layout: exit 0
   equiv-b0 copies: exit 0
   CLOCK TREE CHECK PASSED
   LAYOUT CHECK PASSED
   SCAN SHIFT PASSED: 8 chains, 11444 flops, 3310 cycles at 40.0 ns
   FOUR-STATE PASSED: every control output known after reset
   current density: PASS, every segment and cut within 0.8 of its average limit
   GDS XOR PASSED: 29 layers through licon1 equal
   222 groups, 21 gates used (change limit 3 gates, change unchecked 18 gates)
   SPARE MAP PASSED
   GDS XOR failed the moved cell, as it should

5 Not run or open
=================

* The current density of the signal nets is not checked, by the sign-off
  command or by the project. The grid's currents are static, at the
  typical corner, with each SRAM's current drawn at its centre, so they are
  estimates, and dynamic drop is left to the chip.
* The tiles that are unchecked for STEP alone come from register values
  that no physical camera has.
* Survivors 92, 103 and 104 of the control mutants remain on both
  revisions.
* Density fill was not checked by the sign-off DRC run (its note), and is
  left to the chip.
