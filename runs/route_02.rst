.. ----------------------------------------------------------------------------
.. route_02.rst : routed layouts with the new clock tree, and their sign-off
.. ----------------------------------------------------------------------------

=====================================================
Runs 11 to 13, 16 and 17: routed layouts and sign-off
=====================================================

1 Changes
=========

Three layouts were built from the same RTL (frozen at commit 0ba96aa) and
judged by a whole sign-off run each. Between them the flow changed as the
table below gives. Placement takes about one minute and the layout from the
placed database to the GDS about two.

===== ======================================================================
Run   Changes before the layout
===== ======================================================================
11    the clk tree of run 10; nets of tree cells named apart from the cells;
      spare groups moved off macros and added in the channels; scan ports
      buffered at their pins; the global route gate tells edges over the
      adjusted capacity with free tracks from overflow
12    the structure allow list, the bench without the ``scan_out`` check,
      clock gate copies of 8 registers and leaf buffers of 16
13    clock gates all ``sdlclkp_4`` with copies of 6 registers, small port
      buffers with nets over 400 um made ``buf_8``
===== ======================================================================

2 Results
=========

The table below gives each layout's figures. Slack comes from the sign-off
run, the clock figures from the project's clock check on the sign-off
extraction of the slow corner, and utilization and spares from the project's
layout check.

============================ ================== ================== ==================
Figure                       Run 11             Run 12             Run 13
============================ ================== ================== ==================
Setup WNS, slow (ns)         +1.085             met                +0.722
Hold WNS, fast (ns)          +0.074             met                +0.078
clk insertion (ns)           2.776 to 3.102     not measured       2.768 to 3.232
clk skew (ns)                0.326              not measured       0.464
Router violations            0                  0                  0
Utilization                  45.8%              45.9%              46.1%
Spare groups                 249, 3.56%         249                249, 3.47%
Sign-off checks failed       structure, gatesim electrical, clocks  electrical, record
                             power, ir, clocks  (DRC not finished)
============================ ================== ================== ==================

3 Failures and fixes
====================

Run 11 ended ``SIGNOFF FAIL gcv: 24 passed; failed: gatesim, structure,
power, ir, clocks``. DRC, LVS, equivalence, crossings, slack, routing,
parasitics and electrical passed.

* structure: ``3 unread inputs not listed: ahb_haddr[0], ahb_haddr[1],
  ahb_htrans[0]``. The slave serves single word transfers, so these are
  listed with that reason.
* gatesim, power, ir: ``BENCH FAIL ... scan_out not low`` on the final
  netlist. The bench held the stitched scan outputs to the RTL's tie-off;
  the interface now states that a stitched scan output shows its chain's
  last flop, and the bench no longer checks it. Power and IR drop had not
  run because the workload failed.
* clocks: ``slew/func/tt_025C_1v80: 179.45 ps (at most 150) ... 568 of
  11498 pins over``, 548 of them behind clock gate copies with 12 registers
  and 20 under one leaf buffer with 20.

Run 12 then passed gatesim (24 of 24), power, IR drop, mutants (survivors 10
and 32 gone, see run 14) and LVS, and failed::

    fail slew/func/ss_100C_1v60: 5 pins over; worst u_control.u_fetch.response_data[42]$_DFF_P_/D 1.856 ns, input323/X 1.747 ns
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst input323/X 227.7 fF (at most 198.7)
    fail slew/func/tt_025C_1v80: 153.73 ps (at most 150), u_regs.model[3].stage[16].u_field.q[11]$_DFF_PP0_/CLK; 8 of 11498 pins over

A ``buf_2`` at the ``rd_rsp_data[42]`` pin drove its register beyond a window
bank; repair leaves port buffers alone. Eight registers behind a gate copy
that had kept its original's small size rose in 154 ps. Both were fixed in
run 13. Its DRC was stopped to start run 13.

Run 13, made by ``make signoff`` from the committed flow, ended::

    SIGNOFF FAIL gcv (not signed off): 28 passed; failed: electrical, record

DRC (48 minutes) and LVS pass, as do equivalence, crossings, gate simulation
(24 runs), power (132 mW, 63 mW of it the SRAMs), static IR drop (0.05%, fed
over the met5 pins), slack in both modes at every corner, the clock checks
and mutants. Two checks fail:

* electrical: ``slew/func/ss_100C_1v60: 1 pins over; worst
  u_win_bank1.u_macro/addr0[7] 1.602 ns (at most 1.5)``. The east window
  banks stand flush with the core's east edge, and their port 0 address
  pins face that edge, so this net (0.32 pF) runs round the bank through the
  10 um between core and die. The router's own extraction, even with the
  kit's worst-case rules, reads the slew below 1.42 ns, so a repair after
  routing that was tried on a copy did not see it and was not kept. The
  floorplan must leave room east of those pins or turn the banks. The item
  stands in ``signoff/pending``.
* record: ``cell_area_um2 6.7284e+05, recorded as 6.5713e+05``,
  ``setup_slack_ns 0.72195, recorded as 1.0853`` and ``power_mw`` not
  recorded. The figures moved with the clock tree's gate copies and padding,
  and were renewed from this layout with ``--record``.

The project's own checks on run 13 gave the lines below (run 15 records them
in full)::

    FAIL clk insertion 2.768 to 3.232 ns, window 2.6 to 3.2 ns
    PASS clk skew 0.464 ns, at most 0.6 ns
    FAIL utilization 46.1% (cells with taps 732645 um2, macros 1804117 um2, core 5502263 um2), at most 46.0% routed
    FAIL 142135 of 142185 standard-cell points on a 5 um raster within 75 um of a spare group along each axis, farthest 81.5 um
    PASS allocator slack 2.016 ns, at least 1.0 ns
    SCAN SHIFT PASSED: 8 chains, 11498 flops, 3326 cycles at 40.0 ns
    FOUR-STATE PASSED: every control output known after reset

Run 11 met the clock window (2.776 to 3.102 ns), utilization (45.8%) and
spare reach, but failed the clock slew at the typical corner. The gate
copies of 6 registers that cured the slew in run 13 added about a thousand
cells, which raised utilization by 0.3 point and widened the routed clock
spread from 0.33 to 0.46 ns while the tree's aim stayed the same. The aim
should come down by about 0.08 ns; the three misses stand in
``signoff/pending``.

4 Runs 16 and 17
================

Run 16 lowered the tree's aim from 3.20 to 3.12 ns in the placement
estimate, on the same placement. A sign-off run of parasitics, electrical,
clocks and slack, and the project's clock and layout checks gave::

    PASS  clocks       16 of 16 items passed
    PASS  slack        45 of 45 items passed       (setup +0.501 ns, hold +0.085 ns)
    fail pending/slew/*/ss_100C_1v60: nothing fails under the pending row
    PASS clk insertion 2.670 to 3.097 ns, window 2.6 to 3.2 ns
    PASS clk skew 0.427 ns, at most 0.6 ns
    PASS utilization 46.0% (cells with taps 724903 um2, ...), at most 46.0% routed
    FAIL 142135 of 142185 standard-cell points ... farthest 81.5 um at (2158, 748)

The worst SRAM address slew of run 16 is 1.15 ns (``u_win_bank2.u_macro/
addr0[7]``), so the miss of run 13 came from that layout's route round the
east bank; the row was removed from ``signoff/pending``, but the east banks'
port 0 address pins still face the core edge and can miss again. DRC, LVS,
gate simulation, power and the other checks were not run on run 16.

Run 17 tried to close the spare reach by adding a group wherever a point lay
within 10 um of the 75 um limit. It added 268 groups (486 in all, 6.6% of the
cell area), raised utilization to 46.5%, and still left points 82.5 um from
a group, because the grid itself is 143 x 145 um. It was not kept.

5 Not checked
=============

Metal density fill was not placed beyond filler cells, and the sign-off DRC
notes that density was not checked. The SRAMs' timing and power views are
typical only, so every SRAM figure is an estimate. Run 12's DRC was stopped,
and its clock insertion was not measured.
