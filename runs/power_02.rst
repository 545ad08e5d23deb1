.. ----------------------------------------------------------------------------
.. power_02.rst : SRAM port gates and a sized clock tree, runs 38 to 40
.. ----------------------------------------------------------------------------

=========================================================
Runs 38 to 40: SRAM port gates and a sized clock tree
=========================================================

1 Goals and causes
==================

Release 1.2 must bring the workload's power at the typical corner to at most
115 mW and the clock network's to at most 28 mW, on both revisions, from
129.5 mW and 31.2 mW in release 1.1. Run 37 (``power_01.rst``) found two
causes. The SRAM clock pins toggle in every cycle, although the ports are
selected in 2% to 54% of cycles, and the views charge each edge. The clock
tree is built of ``clkinv_16`` at every branch level and ``clkbuf_8`` at
every leaf, whatever the load, and 870 delay cells (6.5 mW) balance it at the
inputs of the last branches and the leaves.

2 Clock tree (run 38)
=====================

The tree was changed first, on release 1.1's own placement, and judged by
the clock group of ``make power-estimate``: the workload's activity of run
35 on the tree stage's database, with placement parasitics. On release
1.1's tree that estimate reads 32.84 mW, against 31.19 mW after routing, so
only the change between estimates was read. The trials are listed below.

===== ============================================== ========= =================
Trial Tree                                           Clock mW  Insertion (ns)
===== ============================================== ========= =================
0     release 1.1                                    32.84     2.698 to 2.969
1     levels 4 and 5 ``clkinv_8`` and ``clkinv_4``,  24.78     2.872 to 3.156
      leaves by load, balance from level 1 down
2     as 1, levels 4 and 5 ``clkinv_16`` and         26.58     2.794 to 3.064
      ``clkinv_8``
5     as 1, a size up where the slow-corner slew     25.00     2.883 to 3.157
      exceeds 0.25 ns
7     as 5, root delay aimed at 3.05 ns              24.99     2.675 to 2.947
===== ============================================== ========= =================

Trial 1 saved the most but made the tree slow: its latest path ran
through a level 5 ``clkinv_4`` with an output slew of 0.45 ns at the slow
corner. Trial 2 sized whole levels up and gave most of the saving back, and
still about 90 registers behind branches with long wires or spread leaves
(a level 5 inverter 700 um from its parent, with 0.48 ns of slew) lay up to
0.2 ns after the rest. Trial 5 sizes each branch by its own slew, and only
53 of the 320 inverters of levels 4 and 5 went up a size or two.
The balance from the first level down is the largest item: a delay that a
subtree needs is paid once at its top, and the delay cells are the
``clkdlybuf4s`` cells and ``clkbuf_1`` and ``clkbuf_2``, which give the most
delay for their energy. In run 40 the cells that balance the tree are 837
against 870, and they take 2.4 mW against 6.5 mW.

3 SRAM port gates and the first layouts (run 39)
================================================

The RTL change gives each SRAM port a clock gate in its wrapper (commit
c5e94df), as the specification gives in its section on port clocks. On RTL
the testbench, coverage and mutants passed. The same RTL with the tile
buffer's port 0 enabled by its select alone failed 11 of the testbench's 16
runs, with wrong ``LAST_TILE`` values and correlation faults from the read
during write that the closing edge prevents::

    FAIL  bench        5 of 16 items passed, 51 s
        fail run/test=basic,seed=1
        fail run/test=latency,seed=5
        fail run/test=slots,seed=12: BENCH FAIL 2 errors, first: workload: CNT_CORR_FAULT is 6, expected 0

The first layout of the new RTL with the tree of trial 7 took 104.79 mW
with 23.60 mW in the clock network, but its earliest sink lay at
2.600 ns after routing, exactly on the window's edge: the routed tree lies
0.09 ns earlier at the earliest sinks (isolated spare flops) than the
estimate. The delay ahead of the root was then set by trial. Each cell from
the longest down is inserted and kept only if the latest sink stays within
3.12 ns, because a ``clkbuf_16`` there added 0.12 ns in one tree and 0.16 ns
in another, against the 0.15 ns of its table figure, and the steps were too
coarse to aim by table. The next layout read 2.729 to 3.123 ns.

B0's change script failed on the new placement. Its setup check through the
touched nets read -0.382 ns on the path to ``u_regs.reg_rdata[4]``: the
repeaters of the fetched selects had taken the nearest group's inverter and
NOR, and the read data's inverter came from another group. The script now
takes the read data path's AOI and inverter first (commit 5dedf4a), and the
check reads +0.554 ns. B0 uses 4 gates for the limit and 12 gates and a flop
for UNCHECKED.

4 Sign-off (run 40)
===================

Run 40 is ``make signoff SIGNOFF_RECORD=--record`` in the working build
folder at commit cb92c29, over the layouts of run 39. A0 ended::

    PASS  power        4 of 4 items passed, 553 s
    PASS  goals        5 of 5 items passed, 0 s
    figures: ... power_mw=104.72 period_ns=12.5 setup_slack_ns=0.7615 hold_slack_ns=0.094172 ...
    SIGNOFF PASS gcv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The power by group, before (run 35) and after, is given below.

============= ============ ============
Group         Run 35 (mW)  Run 40 (mW)
============= ============ ============
Total         129.54       104.72
Macro         63.50        46.53
Clock         31.19        23.58
Sequential    26.86        26.88
Combinational 7.99         7.72
============= ============ ============

The macro group holds 35 mW that the limits add for the SRAMs, so the
macros' own power fell from 28.5 to 11.5 mW. Each port's clock edges follow
its gate exactly: 3.2% and 2.8% of cycles for the corner memories, 49.9% and
47.7% for the tile buffer, 53.1% to 53.5% and 47.7% for the window banks.

The clock network by class, before and after, is given below (power record
of each run; load is the output nets' wire and pin capacitance).

=================== ================================= ====== ====== ======================================= ====== ======
Class               Run 35 cells                      pF     mW     Run 40 cells                            pF     mW
=================== ================================= ====== ====== ======================================= ====== ======
Root delay          1 ``clkbuf_16``                   0.038  0.025  1 ``clkbuf_4``                          0.039  0.015
Root                1 ``clkinv_16``                   0.245  0.072  1 ``clkinv_16``                         0.254  0.074
Branch level 1      2 ``clkinv_16``                   0.429  0.126  2 ``clkinv_16``                         0.388  0.115
Branch level 2      4 ``clkinv_16``                   1.221  0.353  4 ``clkinv_16``                         1.012  0.295
Branch level 3      16 ``clkinv_16``                  3.721  1.104  16 ``clkinv_16``                        2.584  0.788
Branch level 4      64 ``clkinv_16``                  6.428  2.090  55 ``clkinv_8``, 9 ``clkinv_16``        5.725  1.767
Branch level 5      256 ``clkinv_16``                 14.893 5.440  197 ``clkinv_4``, 54 ``clkinv_8``,      14.443 4.373
                                                                    5 ``clkinv_16``
Leaf buffer         734 ``clkbuf_8``                  18.508 10.085 337 ``clkbuf_8``, 329 ``clkbuf_2``,     18.432 8.432
                                                                    106 ``clkbuf_4``
SRAM clock pin leaf 14 ``clkbuf_8``                   0.122  0.126  14 ``sdlclkp_4``                        0.126  0.065
RTL gate            100 ``sdlclkp_4``                 2.156  0.239  100 ``sdlclkp_4``                       2.182  0.239
Gate copy           998 ``sdlclkp_4``                 18.996 4.970  1003 ``sdlclkp_4``                      18.833 4.906
Branch padding      290 (``clkbuf_4``, ``_16``, ``_8``) 7.386  4.185  53 (``clkbuf_8``, ``_2``,               0.975  0.610
                                                                    ``clkdlybuf4s18_2``)
Leaf padding        580 (``clkbuf_2``, ``_4``)        2.797  2.287  783 (``clkbuf_1``, ``clkdlybuf4s15_1``) 2.974  1.820
HCLK                7                                 0.313  0.089  7                                       0.305  0.087
Total                                                        31.191                                                23.583
=================== ================================= ====== ====== ======================================= ====== ======

The clock tree figures of run 40 are 2.729 to 3.123 ns of insertion at
every flop and macro pin, 0.394 ns of skew (the project's clock check) and
126.7 ps of clock slew at the typical corner (sign-off), against 2.679 to
3.045 ns, 0.366 ns and 127 ps or less in run 35. The worst setup slack at the
slow corner fell from +1.030 to +0.762 ns, on a path in the lens model whose
launch and capture registers sit under different level 1 branches; hold at
the fast corner moved from +0.097 to +0.094 ns. The SRAM port gates'
enables have at least 4.395 ns of setup slack (``make sram-gates``).

B0 was made from that A0 by the change script with the reordered gates,
and ended::

    equiv-b0 rtl: exit 0
    equiv-b0 layout: exit 0
    equiv-b0 copies: exit 0
    SIGNOFF PASS gcv_b0: 30 passed; not applicable: rebuilt, levels, faults, record
    GDS XOR PASSED: 29 layers through licon1 equal
    222 groups, 17 gates used (change limit 4 gates, change unchecked 13 gates), map in doc/spare_map.rst

B0 takes 104.72 mW with 23.58 mW in the clock network, its setup slack at
the slow corner is +0.632 ns (+0.545 ns in release 1.1) and its hold slack
+0.094 ns. The frozen check found no cell added, removed, moved or resized.
Every step of run 40 passed (``signoff: 28 passed, 0 failed``).

5 Left as it is
===============

The 5,619 registers under plain leaf buffers that take a new value in under
5% of cycles still take 19.0 mW of the sequential group (run 37). Both
goals were met without them, so they stay as they are; clock enables in
the scheduler (5.1 mW) and the corner unit (4.3 mW) are the next step if the
goal tightens.

One new mutant is set aside by the sign-off command rather than caught: the
tile buffer's ``p0_cs_last`` stuck at 1 leaves port 0's gate open. It
changes only the macro's clock pin while the port is idle, so the block's
function is the same and only its power shows it.
