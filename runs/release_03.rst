.. ----------------------------------------------------------------------------
.. release_03.rst : release 1.2, runs 41 and 42
.. ----------------------------------------------------------------------------

==============================================
Runs 41 and 42: release 1.2 of A0 and B0
==============================================

1 Runs
======

Release 1.2 brings the workload's power and the clock network's within
their goals on both revisions (``power_01.rst``, ``power_02.rst``). It
changes the RTL (the SRAM port gates), the clock tree script and the order
in which the B0 change script takes its spare gates, so every layer of A0
differs from release 1.1.

Run 41 is ``make signoff SIGNOFF_RECORD=--record`` from a fresh clone of
commit 0b634e4 with an empty build folder. It rebuilt A0 from synthesis to
GDS, ran the sign-off command on ``gcv`` and the project's checks, made B0
from A0's routed database, synthesized the patched RTL and proved the routed
B0 netlist equal to it, ran the sign-off command on ``gcv_b0`` and the
checks on B0, and wrote the hand-off views of both revisions. It ended::

    signoff: 28 passed, 0 failed

after 71 minutes. Its final DEFs of A0 and B0 are byte for byte those of run
40, built step by step in the working folder (SHA-256 f1b632103524addd...
and 4dc940acfbd13fe2...). The renewed ``runs/signoff.csv`` was committed
with the README in commit e83d3bb.

Run 42 is ``signoff run --release`` on both configurations, on the build of
run 41 after the clone was brought to commit e83d3bb, each with its own
output folder, side by side.

2 Verdicts
==========

The verdicts of both runs are listed below.

======================= ==================================================================
Run                     Last line
======================= ==================================================================
41, A0                  ``SIGNOFF PASS gcv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record``
41, B0                  ``SIGNOFF PASS gcv_b0: 30 passed; not applicable: rebuilt, levels, faults, record``
42, A0 release          ``SIGNOFF PASS gcv: 30 passed; not applicable: frozen, rebuilt, levels, faults``
42, B0 release          ``SIGNOFF PASS gcv_b0: 31 passed; not applicable: rebuilt, levels, faults``
======================= ==================================================================

The record check of run 41 reads N/A because that run renewed the record.
In run 42 it compared the figures with the committed record and passed
(18 of 18 items on each revision). The release runs took 32 and 33
minutes.

3 Figures
=========

The main figures of release 1.1 (run 35) and release 1.2 (run 41) are given
below for both revisions. Slack is the worst of each mode and corner.

=============================== ========= ========= ========= =========
Figure                          1.1 A0    1.1 B0    1.2 A0    1.2 B0
=============================== ========= ========= ========= =========
Power, workload (mW)            129.54    129.54    104.72    104.72
Clock network (mW)              31.19     31.19     23.58     23.58
Macros, 35 mW added (mW)        63.50     63.50     46.53     46.53
Registers (mW)                  26.86     26.86     26.88     26.88
Other logic (mW)                7.99      7.99      7.72      7.72
Setup, func, ss (ns)            +1.030    +0.545    +0.762    +0.632
Setup, func, ff (ns)            +4.610    +4.610    +4.691    +4.692
Hold, func, ss (ns)             +0.349    +0.349    +0.354    +0.354
Hold, func, ff (ns)             +0.097    +0.097    +0.094    +0.094
Setup, shift, ss (ns)           +15.195   +15.194   +14.413   +14.412
Hold, shift, ff (ns)            +0.097    +0.097    +0.094    +0.094
Insertion delay (ns)            2.679 to  2.679 to  2.729 to  2.729 to
                                3.045     3.045     3.123     3.123
Skew, own check (ns)            0.366     0.366     0.394     0.394
Clock slew, typical (ps)        123.2     123.2     126.7     126.9
IR drop VDD, VSS (%)            0.324,    0.324,    0.237,    0.237,
                                0.312     0.312     0.234     0.234
Worst via4 cut VSS, VDD         0.401,    0.401,    0.321,    0.321,
(of the limit)                  0.315     0.315     0.254     0.254
Utilization, routed             45.9%     45.9%     45.6%     45.6%
Logic cells                     43,910    44,086    43,967    44,375
=============================== ========= ========= ========= =========

The fast corners draw 113.3 mW (-40 C) and 116.8 mW (100 C), 1.082 and
1.115 times the typical power, and the standard cells alone 1.21 times
(``make power-corners`` on run 40's identical layout). The worst grid cut
would then reach 0.36 of its limit.

B0 uses 4 spare gates for the outstanding limit and 12 gates and a flop for
UNCHECKED, which the spare map counts as 4 and 13 against 30 per change;
1,537 spare cells are left. The XOR through licon1 found all 29 layers
equal, the three equivalence jobs exited 0, and the frozen check found no
cell added, removed, moved or resized.

4 Not checked
=============

What release 1.1 left unchecked still is: the current density of the
signal nets, dynamic drop and peak currents, the chip's grid, and density
fill, which is left to the chip. The SRAMs' power and timing rest on their
typical views and the 5 mW that the limits add for each.
