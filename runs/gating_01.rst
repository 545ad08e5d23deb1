.. ----------------------------------------------------------------------------
.. gating_01.rst : quiet registers behind clock gates, runs 60 and 61
.. ----------------------------------------------------------------------------

=====================================================
Runs 60 and 61: quiet registers behind clock gates
=====================================================

1 Goal and cause
================

Release 2.2 must bring the workload's power at the typical corner to at most
97 mW at grade 80 and 112 mW at grade 100, and the clock network's to at most
24 and 30 mW, on both revisions. Release 2.1 takes 106.1 and 123.3 mW, with
24.7 and 30.8 mW in the clock network. Run 59 (``power_03.rst``) found that
5,708 registers on plain leaf buffers take a new value in under 5% of
cycles and draw 19.2 mW at grade 80, most of it at their clock pins. The
largest groups are the scheduler's corners (1,024 registers, 3.26 mW), the
bank writer's queue entries (552, 1.78 mW), the corner unit's queues and
corners, the verdict unit's operands and multiplier stages, and the event
counters.

The RTL puts each quiet group behind a ``gcv_clock_gate`` whose enable is its
load condition, or a registered superset of it (specification, section 2.4).
The fetch unit's grant-fed registers, the retire pulses, the STATUS read
select, the register read data, the spare flops and the HCLK side stay on
ungated leaves, as design review R19 asks. The tree script copies every gate
once for each cluster of at most six of its registers, as it did for the
existing gates (R20).

2 Trial layouts (run 60)
========================

Each trial is the whole flow to GDS in ``build/`` of the working copy, the B0
change script on its routed database, timed at 10 ns, and a power run of
the sign-off command (``--only power,goals``) at grade 80 and, where given,
at grade 100. The trials are listed below. Utilization counts cells with
taps and the macros over the core of 5,502,263 um2.

===== ============================== ========== ======= ===== ============= ============= =========
Trial Change                         Util. (%)  Padding Skew  80 MHz: total 100 MHz:      B0 grant
                                                cells   (ns)  and clock mW  total, clock  at 10 ns
===== ============================== ========== ======= ===== ============= ============= =========
2.1   release 2.1 (run 56)           45.88      1,118   0.270 106.13, 24.72 123.32, 30.80 +0.831
1     scheduler, bank writer,        46.01      1,352   0.270 97.57, 24.11                -0.562
      verdict unit and counters
      gated
2     count registers placed at the  45.86      1,078   0.274 96.62, 23.25  111.44, 28.96 +1.610
      grant's loads
3     corner unit and fit test gated 45.85      1,728   0.282 94.20, 24.53                +2.211
4     leaf padding tolerance 0.35 ns 45.76      856     0.363 92.36, 22.67  106.10, 28.23 +2.004
5     corner unit's write data back  45.82      478     0.356                             +1.733
      on the plain clock
===== ============================== ========== ======= ===== ============= ============= =========

The skew and padding figures are the tree script's own, on placement
parasitics at the slow corner. The B0 column is the allocator path of the
change script's setup check at 10 ns.

**Trial 1.** B0's change script failed at 10 ns with -0.562 ns on the
allocator path:

::

    B0 ECO: allocator path at the slow corner, slack -0.562 ns, from
      u_control.u_fetch.outstanding_count[3]$_DFF_PP0_/Q to
      u_control.u_fetch.slot_beats[51]$_DFFE_PP0P_/D
    4  0.07  0.85  1.26  4.08 ^ u_control.u_fetch.outstanding_count[3]$_DFF_PP0_/Q
    1  0.02  0.31  0.56  4.65 v spare_82_inv_1/Y
    1  0.05  0.63  0.63  5.28 ^ spare_83_inv_1/Y
    1  0.03  0.30  0.52  5.79 v spare_96_inv_1/Y
    4  0.09  1.07  0.95  6.74 ^ spare_97_inv_1/Y
    1  0.01  0.20  1.12  7.86 v spare_97_mux2_1/X

The global placement had put the outstanding count at (774, 892) um and the
grant's loads at about (1100, 1450) um, 650 um apart, so the count bit
crossed four spare inverters where release 2.1 needed two. A0's own timing
cannot see this, because the path exists only in B0. The placement now
moves the four count registers to the centre of the grant's loads before
the spare groups are placed beside them and legalisation runs
(``flow/allocator_place.tcl``). Trial 2 read +1.610 ns. The change script
also stopped once on a reset net that repair had buffered with a
``bufbuf_16``, which its trace did not take for a buffer; it now does.

**Trial 1 also read 46.01% utilization.** The hold multiplexers that exact
enables remove (1,698 ``a22o_1`` and others, about 21,600 um2 less at
synthesis) were more than spent by 648 added gate copies (14,600 um2) and by
repair. Trial 2 read 45.86% with the same RTL, and every later trial stayed
between 45.76% and 45.86%.

**Trial 3** gated the corner unit and the fit test and met the total at
grade 80 with 2.8 mW in hand, but the clock network rose to 24.53 mW. The
tree padded 1,650 leaves with ``clkbuf_1`` (4.1 mW), 1,229 of them ahead of
gate copies, whose delay varies with their one to six loads. The leaf
tolerance of 0.10 ns could not act below the 0.27 ns of one ``clkbuf_1``, so
every leaf more than 0.27 ns ahead of the latest sink was padded. On the
tree stage's database, with trial 3's activity, the clock group of ``make
power-estimate`` read:

=============== ============= ============= ==========
Leaf tolerance  Delay cells   Clock (mW)    Skew (ns)
=============== ============= ============= ==========
0.10 ns         1,728         25.95         0.282
0.30 ns         1,408         25.27         0.308
0.35 ns         856           24.11         0.363
=============== ============= ============= ==========

The estimate reads about 1.4 mW above the routed figure, so only the change
was read. Trial 4 took 0.35 ns and met every goal, with setup +2.845 ns at
grade 80 and +0.794 ns at grade 100 and hold +0.076 ns at the fast corner
(``--only slack,electrical,clocks``, which passed at both grades).

**Trial 5.** In trial 4's power record the corner unit's write data gate
(``u_cache_data_gate``) was enabled in 85% of cycles, because its enable,
the gather or fit state, holds while the unit waits, so it saved nothing
against its five copies. Its register went back on the plain clock. This is
the RTL of release 2.2.

3 Release candidate without the corner unit (run 61)
====================================================

Trial 2's RTL (commit 931d9bb) was run through ``make signoff
SIGNOFF_RECORD=--record`` from a fresh clone while the corner unit was
gated. It was stopped after its first two sign-off runs, once trial 3 was
chosen, so no record row of it was kept:

::

    SIGNOFF PASS gcv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gcv_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It read 96.62 and 111.44 mW, setup +3.059 ns at grade 80 and +0.657 ns at
grade 100, and hold +0.088 ns. Its rtl check proved the netlist equal to the
RTL except for three bits of ``run_c00`` behind the run gate, which rest on
20,000 random cycles.

4 Not checked here
==================

The trials were not judged for DRC, LVS, IR drop or the own checks, which
run 62 covers. The power figures rest on typical-only SRAM views with 5 mW
added for each SRAM, so they are estimates.
