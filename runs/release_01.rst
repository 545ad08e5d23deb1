.. ----------------------------------------------------------------------------
.. release_01.rst : release 1.0, runs 30 and 31
.. ----------------------------------------------------------------------------

==============================================
Runs 30 and 31: release 1.0 of A0 and B0
==============================================

1 Runs
======

Release 1.0 is commit 62c9e86. It differs from run 27's commit in the B0
bench (run 28), the B0 equivalence jobs (run 29) and documents. The A0 RTL,
the flow and the B0 change script are those of run 27.

Run 30 is ``make signoff SIGNOFF_RECORD=--record`` from a fresh clone of
commit 62c9e86 with an empty build folder. It rebuilt A0 from synthesis to
GDS, ran the sign-off command on ``gcv`` and the project's checks, made B0
from A0's routed database, synthesized the patched RTL and proved the routed
B0 netlist equal to it, ran the sign-off command on ``gcv_b0`` and the
checks on B0, and wrote the hand-off views of both revisions. It ended::

    signoff: 25 passed, 0 failed

after 71 minutes. The renewed ``runs/signoff.csv`` equals the committed one.
The final DEF of A0 has the SHA-256 checksum 85cb8a12d1328147..., the same
as a rebuild of commit 994af45 earlier in this session, and B0's
5f7db2d0930d8d16....

Run 31 is ``signoff run --release`` on both configurations, on the build of
run 30, each with its own output folder. The two runs went side by side.

2 Verdicts
==========

The verdicts of both runs are listed below.

======================= ==================================================================
Run                     Last line
======================= ==================================================================
30, A0                  ``SIGNOFF PASS gcv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
30, B0                  ``SIGNOFF PASS gcv_b0: 30 passed; not applicable: rebuilt, levels, faults, record``
31, A0 release          ``SIGNOFF PASS gcv: 30 passed; not applicable: frozen, rebuilt, levels, faults``
31, B0 release          ``SIGNOFF PASS gcv_b0: 31 passed; not applicable: rebuilt, levels, faults``
======================= ==================================================================

The record check of run 30 reads N/A because that run renewed the record.
In run 31 it compared the figures with the committed record and passed
(18 of 18 items), and both reports mark the run as a release with no check
left out. The release runs took 31 and 32 minutes.

3 Figures
=========

The table below gives the main figures of run 30. Setup includes recovery,
and hold includes removal. Both revisions have the same figures unless two
are given.

=============================== ============================================
Figure                          Run 30
=============================== ============================================
setup slack, func, ss           +1.030 ns (A0), +0.545 ns (B0)
setup slack, func, tt and ff    +4.113 ns and +4.610 ns
hold slack, func, ff            +0.097 ns
hold slack, func, tt and ss     +0.170 ns and +0.349 ns (removal)
setup slack, shift, ss          +15.195 ns (A0), +15.194 ns (B0), recovery
hold slack, shift, ff           +0.097 ns
power, workload, tt             129.5 mW
die area                        5,602,755 um2 (goal at most 5,610,000)
cells in synthesis              44,195 (A0), 44,414 (B0)
coverage, lines and branches    99.5%, 99.6%
mutants                         30 of 30 and 17 of 20
verdict latency, tile interval  94 and 127.16 cycles
outstanding slots, most         12 (A0), 8 (B0)
=============================== ============================================

B0's worst setup path is the new STATUS read path, from
``u_ahb_slave.reg_word[7]`` to ``u_regs.reg_rdata[4]``, at +0.545 ns. The
worst path through the allocator's grant net at the slow corner, on the
sign-off extraction, is given below. The B0 figure comes from the site
check's timing query (``make check-b0``) run once more after run 30 on B0's
DEF and extraction. The change script's own extraction gave +1.265 ns.

=============================== =============== ===============
Path                            A0              B0
=============================== =============== ===============
through ``alloc_grant``, ss     +2.290 ns       +1.161 ns
STATUS read, ss                 (reserved bit)  +0.545 ns
=============================== =============== ===============
The frozen check of B0 found 0 changes of ports, pins, outline, placement,
base layers and clock tree. Its goals read 0 cells added, removed, resized
or moved, with 103 nets rerouted.

4 Own checks
============

The project's checks on A0 passed, each with its bad case failing:

.. code-block:: text

   PASS clk insertion 2.679 to 3.045 ns, window 2.6 to 3.2 ns
   PASS clk skew 0.366 ns, at most 0.6 ns
   PASS utilization 45.9% (cells with taps 718677 um2, macros 1804117 um2,
        core 5502263 um2), at most 46.0% routed
   PASS spare cells 20832 um2, 3.16% of the cell area without taps
   PASS 141635 of 141635 standard-cell points on a 5 um raster within 75 um
        of a spare group along each axis, farthest 73.9 um at (2148, 1218)
   PASS allocator slack 2.290 ns, at least 1.0 ns
   B0 SITE CHECK PASSED
   SCAN SHIFT PASSED: 8 chains, 11444 flops, 3310 cycles at 40.0 ns
   FOUR-STATE PASSED: every control output known after reset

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
   GDS XOR PASSED: 29 layers through licon1 equal
   222 groups, 21 gates used (change limit 3 gates, change unchecked 18 gates)
   SPARE MAP PASSED
   GDS XOR failed the moved cell, as it should

The hand-off views of both revisions were written to ``build/handoff/a0``
and ``build/handoff/b0``. The clock-to-output of ``rd_req_valid`` in the
three timing views of A0 reads 1.53, 2.26 and 4.05 ns at ff, tt and ss
(first table entry), so each corner's view carries its own delays.

5 Current density
=================

The sign-off command does not judge current density, and the requirements
set no limit on it. The currents of the IR-drop analysis of the A0 layout
(the same DEF as run 30) were compared with the average limit of via4 in the
technology LEF, 2.49 mA per cut. Every via4 at a strap crossing has one cut.
The worst cuts are listed below.

====== ======================== ==========
Rail   Place (um)               Current
====== ======================== ==========
VSS    (2655.65, 999.79)        2.73 mA
VDD    (165.71, 1370.88)        2.05 mA
VSS    (2655.65, 1738.08)       1.94 mA
VDD    (2652.25, 990.08)        1.87 mA
====== ======================== ==========

One VSS cut at the ring of the east window bank 1 is 10% over the limit,
against four cuts of up to 4.99 mA on the layout of run 16, before the banks
moved 60 um in from the east edge. It is left as it is for this release.

6 Not run or open
=================

* The tiles that are unchecked for STEP alone come from register values
  that no physical camera has.
* Survivors 92, 103 and 104 of the control mutants remain on both
  revisions.
* Density fill was not checked by the sign-off DRC run (its note), and is
  left to the chip.
