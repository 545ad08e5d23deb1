.. ----------------------------------------------------------------------------
.. grade100_01.rst : release 1.2 at 10 ns and the 100 MHz trials, runs 43 to 49
.. ----------------------------------------------------------------------------

==========================================================
Runs 43 to 49: release 1.2 at 10 ns and the 100 MHz trials
==========================================================

1 Release 1.2 at 10 ns (run 43)
===============================

Run 43 timed release 1.2's routed A0 and B0 (the layouts of runs 40 and 41)
with the grade 100 configurations ``gcv_100`` and ``gcv_b0_100``
(``signoff run --only timing``, the sign-off extraction at every corner).
Hold does not depend on the period and passed. Setup failed in functional
mode at the slow corner::

    fail setup/func/ss_100C_1v60: -1.7385 ns (at least 0), u_lens_model.camera_0[0]$_DFFE_PP_/Q
         to u_lens_model.ray_x[15]$_DFF_P_/D; 767 of 23946 endpoints miss, by 413.8 ns in all
    fail setup/func/ss_100C_1v60: -1.8675 ns (at least 0), u_control.u_fetch.slot_state[1]$_DFFE_PP0P_/Q
         to u_control.u_fetch.slot_beats[19]$_DFFE_PP0P_/D; 845 of 23947 endpoints miss, by 462.2 ns in all

``scripts/path_causes.tcl`` read the failing endpoints of A0 with the same
extraction and the 10 ns constraints, and put each endpoint's worst path down
to one cause. A stage (a cell and the net it drives) counts as fanout where it
drives 16 pins or more, as wire where its net reaches a cell over 300 um away,
and as logic depth otherwise. The cause is fanout or wire where that share is
over a third of the path, and depth otherwise. The table below gives the
result by unit.

========================= ========= ========= ======= ====== ======== =======
Unit                      Endpoints Worst ns  Depth   Wire   Fanout   Macro
========================= ========= ========= ======= ====== ======== =======
Lens model                169       -1.738    169     0      0        0
Registers                 15        -1.571    15      0      0        0
Corner unit               69        -1.517    69      0      0        0
Lane 0                    28        -1.494    28      0      0        0
Verdict                   101       -1.418    101     0      0        0
Gather                    41        -1.417    41      0      0        0
Fetch                     21        -1.402    17      4      0        0
Correlator                21        -1.386    21      0      0        0
Lanes 1 to 3              65        -1.300    65      0      0        0
Scheduler                 106       -1.054    106     0      0        0
Bank writer               131       -0.810    131     0      0        0
========================= ========= ========= ======= ====== ======== =======

Every unit misses by logic depth: 14 to 32 cells in series, of which the
wire takes at most 11% outside the fetch unit. No SRAM pin ends a failing
path, and the gather's wires do not set its worst paths (19 cells over
368 um). The respin, port and crossing paths read as follows, A0 first.

======================== ========= ========= ==========================================================
Path                     A0 ns     B0 ns     Worst path of A0
======================== ========= ========= ==========================================================
grant                    -0.729    -1.868    ``slot_state[1]`` to ``slot_beats[19]``
into the count           -1.402    -1.404    ``u_gather.address_valid`` to ``outstanding_count[3]``
from count bit 3         +5.899    -0.796    to ``reg_rdata[11]``; in B0 to ``slot_beats[19]``
STATUS read select       -0.884    -0.958    ``reg_word[0]`` to ``reg_rdata[14]``
core inputs              +1.062    +1.061    ``rd_rsp_data[33]``
core outputs             +0.240    +0.241    ``rd_req_camera[0]``
bus inputs, outputs      +8.257    +8.257    ``ahb_hsel``
HCLK to clk, clk to HCLK +8.203    +8.203    ``read_hold[5]`` to ``ahb_hrdata[5]``
======================== ========= ========= ==========================================================

``scripts/sram_margin.tcl`` on A0 at 10 ns gave the SRAM read paths, which
have the half cycle after the falling edge (5 ns), a worst slack of
+1.921 ns at the signed 1.10 derate (``u_win_bank2``) and +1.549 ns at a
derate of 2.0. Every SRAM write path kept at least +1.842 ns at 2.0.

2 Synthesis for 10 ns (run 44)
==============================

Release 1.2's netlist was synthesized for 12.5 ns. Run 44 synthesized the
same RTL for 10 ns and took it through the unchanged flow to GDS in its own
build folder. Synthesis reported the period met by its estimate with
46,238 cells (44,254 before), and the standard-cell area rose by 5,540 um2.
The tree stage's repair ended at +0.511 ns. The sign-off timing of
``gcv_100`` on the routed layout passed every item (setup +0.467 ns, hold
+0.070 ns), and the routed utilization was 45.9% (45.6% in release 1.2). So
the misses of run 43 came from a netlist mapped for the longer period, and
no unit needs a register stage for 100 MHz. Run 44 did not measure B0.

3 Allocator and read selects (runs 45 to 49)
============================================

The design review's findings R15 and R16 still apply. Run 45 registered the
allocator's pick and flags a cycle ahead (the lowest and the second lowest
free slot, each flag from its count's next value) and the STATUS read select,
decoded on the bus side and loaded with the address. Its B0 failed the
change script's setup check at 10 ns, on bit 4 of the read data, which B0
routes through spare cells::

    FAIL slow corner, setup: worst slack -1.006 ns through the touched nets
    Startpoint: u_ahb_slave.reg_word[5]$_DFFE_PP_   Endpoint: u_regs.reg_rdata[4]$_DFFE_PP0P_

In A0 that path read +0.320 ns. The address decode and its fanout took
2.85 ns before the read multiplexer. Run 46 loaded one-hot word and block
selects with the address from a decode on the bus side, so that the read
data starts from registers. Bit 4 rose to +2.076 ns. Run 47 closed every
read data bit to 7.5 ns in the layout's constraints, which passed the bars
but put the routed utilization at 46.0% (729,143 um2 of cells, failing), so
run 48 closed bit 4 alone. The STATUS read select then read 2.461 ns, and
run 49 closed the paths through it as well.

The table below gives the trials. Slacks of the respin paths are from the
site check (``check-b0``) on the flow's extraction, and setup and hold from
``signoff run --only timing`` at 10 ns.

============================ ========= ========= ========= ========= =========
Figure                       Run 44    Run 46    Run 47    Run 48    Run 49
============================ ========= ========= ========= ========= =========
Setup A0 at 10 ns            +0.467    +0.490    n/a       +0.321    see run 50
Setup B0 at 10 ns            n/a       +0.105    n/a       +0.007
Hold A0, fast corner         +0.070    +0.076    n/a       +0.079
Grant (bar 1.5)              n/a       2.261     1.948     2.249     2.514
Count bit 3 (bar 1.5)        n/a       4.348     4.897     4.588     4.403
STATUS read select (2.5)     n/a       2.537     3.852     2.461     2.939
Read data bit 4 (2.5)        n/a       2.076     3.326     3.118     2.912
B0 script, allocator path    n/a       +0.403    +0.551    +0.053    +0.831
Cells with taps (um2)        718,894   721,423   729,143   720,138   720,119
Routed utilization           45.9%     45.9%     46.0%     45.9%     45.9%
============================ ========= ========= ========= ========= =========

Run 47's B0 script check failed (-0.305 ns) because the script timed B0
with the layout's own constraints, which hold bit 4 to 7.5 ns. From run 48
the script times B0 with the grade 100 functional constraints.

The directed allocator testbench passed on the RTL of A0 and B0, and each of
its bad cases failed: a pick that keeps the granted slot gave tag 4 to two
grants, and a limit read from a copy of count bit 3 a cycle late let a
ninth window out. The slot pipeline model passed with the same state counts
as before, and its four bad variants failed.

4 Not run
=========

Runs 44 to 49 ran neither the function, equivalence, layout, grid nor power
checks of the sign-off command, nor the grade 80 configurations, on their
layouts. Power at 100 MHz was not measured. Run 50, ``make signoff`` from a
fresh clone at both grades, follows.
