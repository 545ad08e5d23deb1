.. ----------------------------------------------------------------------------
.. synth_01.rst : first synthesis of the complete RTL
.. ----------------------------------------------------------------------------

==========================
Run 1: first synthesis
==========================

1 Result
========

The complete RTL was synthesized to the slow corner with register names
kept and cells grouped by unit (``make synth``). Synthesis reported::

    44283 cells, 11000 of them registers, area 2293546.8; the clock of
    12.50 ns is met with 0.002 ns to spare, by an estimate of the layout

The area includes the seven SRAMs (1.804 mm2), which leaves 0.489 mm2 of
standard cells. That is within 2% of the plan's 0.50 mm2, although the count
is 16% over the plan's 38,000 cells, because the control units hold many
small cells. The latest path runs through the lens model's ray registers.

2 Cells by unit
===============

The table below gives the count and area of each unit, from
``build/flow/synth/units.txt``. Areas leave out the SRAMs.

============================= ======== ============
Unit                          Cells    Area (um2)
============================= ======== ============
``u_control``                   14,065      156,122
  ``u_corner_unit``              5,283       54,904
  ``u_scheduler``                4,878       57,254
  ``u_fetch``                    1,886       19,679
  ``u_bank_writer``              1,288       17,656
  ``u_tap_capture``                214        3,928
``u_datapath``                  15,804      149,123
  ``u_verdict``                  4,501       42,361
  ``u_correlator``               2,012       21,143
  ``u_gather``                   1,432       15,828
  ``u_lane0`` to ``u_lane3``     6,695       61,383
``u_lens_model``                 6,781       60,280
``u_regs``                       5,966      103,975
``u_ahb_slave``                    341        5,016
SRAM wrappers (7)                1,162       13,807
Top level and reset syncs          157        1,106
Total                           44,276      489,429
============================= ======== ============

Against the plan's estimates, the scheduler (4,878 for 800), the corner unit
(5,283 for 2,000) and the verdict unit (4,501 for 3,500) are the largest
excess. Each lane is about 1,670 cells, below the planned 2,200.

3 Unchecked
===========

The estimate of 0.002 ns is synthesis's own, before scan, placement and
repair. The self-check proved every step but one arithmetic operator, which
it only simulated.
