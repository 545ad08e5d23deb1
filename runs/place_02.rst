.. ----------------------------------------------------------------------------
.. place_02.rst : placement on the grown outline
.. ----------------------------------------------------------------------------

=====================================
Run 3: placement on the grown core
=====================================

1 Result
========

The same netlist was placed on a core of 2708 x 2031 um (5.50 mm2). The SRAMs
follow the outline, since their places are worked out from the core and the
macro sizes. The row channel came out at 315 um and the north band at 103 um,
because each SRAM top edge was moved to within 0.25 um of 0.8 um above a
multiple of 6.9 um, the global route's gcell pitch. Every flow check and the
floorplan check passed::

    PASS utilization 44.8% (cells 660527 um2, macros 1804117 um2, core 5502263 um2), at most 45.0% placed
    PASS 8 of 8 scan chains whole and on one clock
    PASS 11354 of 11354 scan flops on the chains

Chain 0 holds the 84 AHB-clock flops, and chains 1 to 7 hold 1,604 or 1,605
core-clock flops each, spare flops included. There are 177 spare groups (173
on a 143 x 145 um grid, and two each at the allocator's outstanding count and
the status register), 16,610 um2 or 2.77% of the cell area.

.. image:: place_02.png
   :width: 600

2 Timing
========

Setup met by 0.497 ns at the slow corner and hold by 0.052 ns at the fast
one, with ideal clocks and no TNS on either side. The worst core-clock
endpoints were these::

    u_datapath.u_gather.setup_twist_y[16]/D        slack 0.497
    u_datapath.u_correlator.sum_ab[23]/D           slack 0.535
    u_lens_model.u_azimuth.rho[24]/D               slack 0.640
    u_control.u_fetch.outstanding_count[3]/D       slack 0.646

The worst path starts at the scheduler's run registers and ripples through
ten full adders in series in the gather's set-up arithmetic (about 0.75 ns each at
the slow corner). The allocator's outstanding count has 0.65 ns of slack,
less than the 1 ns that the specification keeps for the B0 gate on that path.
Paths on the AHB clock have more than 8 ns of slack.

3 Congestion
============

The trial global route left 14 gcell edges over capacity by 15 tracks, all
with free tracks on other layers. The most crowded tiles were these::

    Congestion:    6 gcells at x 1650-1800 um, y 1350-1500 um
    Congestion:    5 gcells at x 1200-1350 um, y 1200-1350 um
    Congestion:    2 gcells at x 1950-2100 um, y 1500-1650 um

The first two lie in the row channel and at its west mouth. The overflow is
too small to call for soft blockages, which stay off (``CHANNEL_MOUTH_UM`` is
0). The placer put most logic west of the cluster and in the west half of
the row channel, and left the east half of the channel and the south-east
corner nearly empty.

4 Before and after
==================

The table below compares the two placements.

==================== ============ ============
Figure               Run 2        Run 3
==================== ============ ============
Core                 5.23 mm2     5.50 mm2
Placed utilization   47.0%        44.8%
Setup WNS (slow)     +0.470 ns    +0.497 ns
Hold WNS (fast)      +0.060 ns    +0.052 ns
Overflowing edges    7            14
Spare share          2.47%        2.77%
==================== ============ ============

5 Unchecked
===========

Timing rests on ideal clocks, placement parasitics and the SRAMs' typical
views, so it is an estimate. The clock tree, routing, IR drop and the full
sign-off run were not run. The outline is the one figure still to freeze
for the routed limit of 46%.
