.. ----------------------------------------------------------------------------
.. release_06.rst : release 2.2, runs 62 and 64
.. ----------------------------------------------------------------------------

==================================
Runs 62 and 64: release 2.2
==================================

1 Runs
======

Run 62 is ``make signoff SIGNOFF_RECORD=--record`` from a fresh clone of
commit b6f53a2 with an empty build folder. It took 2 h 22 min. Its four
sign-off runs ended:

::

    SIGNOFF PASS gcv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gcv_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gcv_b0: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS gcv_b0_100: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: 45 passed, 3 failed

The three failed steps were own checks. ``mutant-proofs`` and
``test-mutant-proofs`` could not build their miter, because the proof read
the corner unit's clock gates as library cells. ``test-eco-b0`` failed
because its bad case, B0's change without spare inverters on long nets,
passed every check of the change: the count registers now sit at the
grant's loads (``gating_01.rst``), and no net of the change is long. Both
were mended after run 62 and run again on its layouts, which the working
copy's flow rebuilt DEF for DEF (A0 9c11f898..., B0 5e4f2829...). The
mutant proof is now the three-step proof of ``gating_02.rst`` (run 63),
and the change's bad case puts a spare inverter every 40 um, which the
script refuses at the 30-gate limit:

::

    B0 ECO FAILED: 35 spare gates for the unchecked change, above 30
    B0 change refused the bad case at the spare gate limit, as it should

Run 64 is ``signoff run --release`` on all four configurations of run 62's
build, from a clean clone of the release commit aa66963, two runs at a time.
Its verdict lines are given in section 5.

2 Power
=======

The workload's power at the typical corner is given in the table below,
before (release 2.1, runs 56 and 59) and after (run 62). A0 and B0 agree
within 0.001 mW in every group at both grades.

============== ========== ========== ========== ==========
Group (mW)     80 before  80 after   100 before 100 after
============== ========== ========== ========== ==========
total          106.13     91.13      123.32     104.56
clock network  24.72      21.32      30.80      26.54
registers      27.04      15.21      33.61      18.83
other logic    7.85       8.07       9.70       9.97
SRAMs          46.52      46.53      49.21      49.22
============== ========== ========== ========== ==========

The goals are 97 and 24 mW at grade 80 and 112 and 30 mW at grade 100, so
5.9 and 7.4 mW of the total and 2.7 and 3.5 mW of the clock network remain.
The registers under plain leaf buffers fell from 5,947 to 2,258, and those
behind gates rose from 5,592 to 9,281. The quiet ungated registers now draw
7.1 mW at grade 80, against 19.2 mW: the spare flops 1.7 mW, the fetch unit
1.7 mW, the register file 0.8 mW, the scheduler's flags 0.7 mW, the corner
unit's pointers and state 0.5 mW and the HCLK side 0.5 mW. The reasons that
each group stays ungated are in the specification, section 2.4.

The clock network by class at grade 80 is given in the table below, from
``make power-record`` on runs 59 and 62 (cells, and mW).

================== =============== ===============
Class              Before          After
================== =============== ===============
root and branches  344, 7.25       344, 8.57
leaf buffers       791, 8.62       537, 3.68
RTL gates          100, 0.24       184, 0.43
gate copies        992, 4.85       1,791, 6.69
SRAM port gates    14, 0.06        14, 0.06
branch padding     92, 0.97        48, 0.60
leaf padding       1,026, 2.54     430, 1.06
HCLK tree          15, 0.18        20, 0.23
================== =============== ===============

The branches carry more pin load, since each last-level inverter now drives
4 to 19 leaf cells (mean 9.87) against 4 to 15 (mean 7.41), since every
new gate is copied once for each cluster of at most six of its registers
and each copy is a leaf (R20). The leaf buffers and the padding that the
change removes more than pay for that.

3 Timing and tree
=================

The timing of both revisions is given in the table below, from run 62's
sign-off runs, before (run 56) and after. B0 equals A0 within 0.001 ns.

========================= ============ ============ ============ ============
Figure (ns)               80 before    80 after     100 before   100 after
========================= ============ ============ ============ ============
setup, func, ss           +2.720       +2.961       +0.220       +0.461
setup, func, ff           +4.595       +4.715       +2.521       +2.518
hold, func and shift, ff  +0.076       +0.073       +0.076       +0.073
hold, func, ss            +0.377       +0.339       +0.377       +0.339
setup, shift, ss          +15.452      +16.450      +15.452      +16.450
========================= ============ ============ ============ ============

The worst setup path at 10 ns is still the verdict multiplier's first stage
(``multiplier[1]`` to ``stage_row0[18]``). The worst hold path is the tap
input ``tap_first`` into its capture register, which moved by 3 ps with the
tree. Every clock gate's enable was timed at 10 ns at the slow corner on run
62's extraction: the worst of the 1,989 gate cells has +1.437 ns
(``clock_gate_copy_2_u_control_u_bank_writer_g_bank_1_u_entry0_gate``), so
the gates' earlier clock costs no path its slack.

The tree reads 2.649 to 3.144 ns of insertion (own check), within the 2.6
to 3.2 ns window, with a skew of 0.495 ns (sign-off 0.472 ns) and a worst
clock slew of 124.9 ps at the typical corner, against 2.682 to 3.136 ns,
0.454 ns and 137.5 ps before. The B0 site check at 10 ns reads 2.308 ns on
the grant, 3.491 ns on the count bit, 3.728 ns on the STATUS read select
and 3.664 ns on read data bit 4, against bars of 1.5 and 2.5 ns, and B0's
change script reads +1.733 ns on the allocator path.

4 Layout and B0
===============

The routed utilization is 45.8% (716,916 um2 of cells with taps and
1,804,117 um2 of macros on 5,502,263 um2), against 45.9%. The static IR
drop is 0.206% at grade 80 and 0.226% at grade 100 on the worse rail, and
the worst grid cut carries 0.328 of its limit. DRC and LVS pass. B0 uses 1
spare cell for the outstanding limit and 11 for UNCHECKED, adds, removes,
moves and resizes no cell, reroutes 57 nets and equals A0 in 29 layers
through licon by XOR. Its three equivalence jobs end EQUIVALENT.

5 Release runs (run 64)
=======================

The four release runs, at commit aa66963 on run 62's build, ended:

::

    SIGNOFF PASS gcv: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gcv_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gcv_b0: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS gcv_b0_100: 31 passed; not applicable: rebuilt, levels, faults

The A0 runs took 34 minutes and the B0 runs 41, two at a time.

6 Not checked
=============

The SRAM figures rest on typical-only views with 5 mW added for each SRAM,
so every power and IR figure is an estimate. Signal-net current density and
dynamic drop are not judged. Density fill is left to the chip.
