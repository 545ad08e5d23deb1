.. ----------------------------------------------------------------------------
.. power_03.rst : release 2.1 before the quiet-register gating, run 59
.. ----------------------------------------------------------------------------

===============================================================
Run 59: power of release 2.1 before the quiet-register gating
===============================================================

1 Method
========

Release 2.1 takes 106.13 mW on the sign-off workload at 80 MHz, with
24.72 mW in the clock network, and 123.32 mW with 30.80 mW at 100 MHz. The
goals of the gating work are 97 mW and 24 mW at 80 MHz and 112 mW and 30 mW
at 100 MHz, which leaves 9.13 mW and 11.32 mW to remove. Run 59 reads run 56's sign-off
folders of A0 (``gcv`` and ``gcv_100``) with the power record, which now also
groups the registers of each unit by clock gate or RTL register, gives each
clock gate's enable duty beside the load rate of its registers and the bound
of specification section 2.4, and counts the leaf cells under each inverter of
the last branch level. Both grades share one layout, so every load below
holds for both, and only the activity and the period differ.

The specification does not yet hold section 2.4, and the record without a
trial copy fails on it::

    FAIL /work/h_power/doc/specification.rst has no section 2.4 Clock gates

Both runs were therefore made against a copy of the specification with a
trial section 2.4 of one row, for the lens model's gate
(``u_lens_model.u_clock_gate``) with a bound of 0.85. That bound is no
requirement. It only lets the bound check and its bad case run.

2 Power by group
================

The power groups of ``report.json`` at both grades are given below.

============= ============== =============== ============
Group         80 MHz (mW)    100 MHz (mW)    Goal (mW)
============= ============== =============== ============
Total         106.127        123.324         97 and 112
Internal      49.625         61.622
Switching     21.394         26.594
Leakage       0.108          0.108
Clock         24.720         30.805          24 and 30
Sequential    27.037         33.611
Combinational 7.850          9.703
Macro         46.520         49.205
============= ============== =============== ============

The macro group holds the 5 mW per SRAM that the limits add (35 mW). Every
SRAM figure here is an estimate, because the SRAMs have typical views only.

3 Clock network
===============

The clock network by class is given below (record section 3; load is the
output nets' wire and pin capacitance).

=================== ============================================== ===== ========= ======== =========
Class               Cells                                          Count Load (pF) 80 MHz   100 MHz
                                                                                   (mW)     (mW)
=================== ============================================== ===== ========= ======== =========
Root delay          ``clkbuf_4``                                   1     0.039     0.015    0.018
Root                ``clkinv_16``                                  1     0.256     0.074    0.093
Branch level 1      ``clkinv_16``                                  2     0.386     0.114    0.143
Branch level 2      ``clkinv_16``                                  4     1.051     0.307    0.384
Branch level 3      ``clkinv_16``                                  16    2.471     0.756    0.945
Branch level 4      57 ``clkinv_8``, 7 ``clkinv_16``               64    5.413     1.673    2.092
Branch level 5      205 ``clkinv_4``, 44 ``clkinv_8``,             256   14.261    4.318    5.398
                    7 ``clkinv_16``
Leaf buffer         342 ``clkbuf_8``, 329 ``clkbuf_2``,            791   18.802    8.616    10.770
                    120 ``clkbuf_4``
SRAM port gate      ``sdlclkp_4``                                  14    0.125     0.064    0.080
RTL gate            ``sdlclkp_4``                                  100   2.157     0.241    0.300
Gate copy           ``sdlclkp_4``                                  992   19.309    4.853    6.017
Branch padding      85 ``clkbuf_8``, 6 ``clkbuf_2``,               92    1.321     0.966    1.207
                    1 ``clkdlybuf4s18_2``
Leaf padding        982 ``clkbuf_1``, 44 ``clkdlybuf4s15_1``       1026  4.181     2.540    3.175
HCLK                7 ``clkbuf_8``, 5 ``clkbuf_16``,               15    0.616     0.183    0.183
                    2 ``clkbuf_4``, 1 ``clkbuf_2``
Total                                                              3374  70.388    24.720   30.805
=================== ============================================== ===== ========= ======== =========

The 256 inverters of branch level 5 carry 1,897 leaf cells (791 leaf
buffers, 14 SRAM port gates, 100 RTL gates and 992 gate copies), every leaf
cell of the tree. ``scripts/power_record.py`` printed the spread as
follows::

    ==============  =========  ==========  ===  ====  ===
    level           inverters  leaf cells  min  mean  max
    ==============  =========  ==========  ===  ====  ===
    branch level 5        256        1897    4  7.41   15
    ==============  =========  ==========  ===  ====  ===

    ==========  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
    leaf cells  4   5   6   7   8   9   10  11  12  13  14  15
    ==========  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
    inverters   11  37  57  32  51  29  13  18   3   2   2   1
    ==========  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

4 Ungated registers
===================

Of the 5,947 registers under plain leaf buffers, 5,708 take a new value in
under 5% of cycles, and these take 19.20 mW at 80 MHz and 23.94 mW at
100 MHz. The largest ungated groups of record section 5 are listed below,
with the load rates of the 80 MHz run (those at 100 MHz differ by at most
0.0015).

=========================== =========================== ========= ========= ======== ========= ==========
Unit                        Register                    Registers Load mean Load max 80 MHz mW 100 MHz mW
=========================== =========================== ========= ========= ======== ========= ==========
``u_control.u_scheduler``   ``corners``                 1024      0.0004    0.0033   3.257     4.072
(top)                       ``spare_*_flop*``           444       0.0000    0.0000   1.687     2.108
``u_control.u_corner_unit`` ``result_queue``            144       0.0015    0.0036   0.459     0.573
``u_control.u_fetch``       ``queue``                   132       0.0003    0.0016   0.420     0.525
``u_control.u_corner_unit`` ``corners``                 128       0.0061    0.0098   0.413     0.516
``u_control.u_fetch``       ``slot_beats``              84        0.0043    0.0577   0.319     0.398
``u_control.u_corner_unit`` ``pass_queue``              88        0.0004    0.0034   0.280     0.350
``u_control.u_fetch``       ``slot_length``             84        0.0001    0.0011   0.267     0.334
``u_control.u_corner_unit`` ``queue``                   64        0.0000    0.0001   0.242     0.302
``u_control.u_fetch``       ``response_data``           64        0.0737    0.1360   0.234     0.291
``u_datapath.u_verdict``    ``u_multiplier.product``    60        0.0148    0.0242   0.198     0.247
``u_datapath.u_verdict``    ``bound``                   60        0.0044    0.0082   0.192     0.240
``u_datapath.u_verdict``    ``u_multiplier.stage_row0`` 59        0.0148    0.0248   0.191     0.239
``u_control.u_fetch``       ``slot_banks``              48        0.0012    0.0044   0.181     0.227
``u_control.u_scheduler``   ``tile_x``                  56        0.0001    0.0017   0.178     0.223
=========================== =========================== ========= ========= ======== ========= ==========

These 15 groups take 8.52 mW at 80 MHz and 10.65 mW at 100 MHz. The
scheduler's ``corners`` alone is 3.26 mW, and the bank writer's twelve
``g_bank[*].entry*`` groups (46 registers each, ranks 30 to 41) add 1.78 mW.
The 444 spare flops take 1.69 mW with their data inputs tied low. They are
placed by the layout flow outside the RTL, where no RTL gate can cover them.

5 Clock gate enables
====================

Each of the 114 RTL gates has its enable pin in the activity. No duty lies
below the load rate of its registers, at either grade. The main gated
groups, as ``scripts/power_record.py`` printed them at 80 MHz, are given
below::

    gate                                  copies  registers  load mean  load max  pin   duty    bound  line
    u_control.u_tap_capture.u_stash_gate      21        128     0.1998    0.4156  GATE  0.8866      -     -
    u_datapath.u_lane_clock_gate             293       1674     0.0976    0.3141  GATE  0.5936      -     -
    u_lens_model.u_clock_gate                131        736     0.1475    0.8013  GATE  0.8079   0.85   172

At 100 MHz the same gates read 0.8771, 0.5835 and 0.7990. The configuration
register gates read 0.00013 or less, and each SRAM port gate follows its port
(0.0276 to 0.5350 at 80 MHz).

The bad case (``make test-power-record``) tied the lens model's enable high
in a copy of the activity, on the gate and its 131 copies, and the record
failed on its bound at both grades::

    power_tied: FAIL clock gate u_lens_model.u_clock_gate: enable duty 1.0000 above its bound 0.85 (2.4 Clock gates, line 172 of /work/h_power/build/power_spec/specification.rst)
    power record failed the tied enable, as it should

6 Commands
==========

The record and its bad case were made by ``scripts/power_record.py``
through the targets below, with ``build/power_spec/specification.rst`` as the
trial copy of the specification.

::

    make power-record POWER_RUN=/var/cache/gcv-release22/signoff/gcv \
        POWER_SPECIFICATION=build/power_spec/specification.rst
    make power-record POWER_RUN=/var/cache/gcv-release22/signoff/gcv_100 POWER_PERIOD_NS=10 \
        POWER_SPECIFICATION=build/power_spec/specification.rst
    make test-power-record POWER_RUN=/var/cache/gcv-release22/signoff/gcv \
        POWER_SPECIFICATION=build/power_spec/specification.rst
    make test-power-record POWER_RUN=/var/cache/gcv-release22/signoff/gcv_100 POWER_PERIOD_NS=10 \
        POWER_SPECIFICATION=build/power_spec/specification.rst

Each record took about 6 s. The record now fails when the given period
differs from the power report's, and a grade 100 folder read at the default
12.5 ns stops at once.

7 Not checked
=============

B0's folders were not recorded, since its layout differs from A0's in metal
only.
The bound check has run against the trial row alone, and it must be run again
once section 2.4 of the specification holds the real bounds.
