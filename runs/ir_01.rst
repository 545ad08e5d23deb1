.. ----------------------------------------------------------------------------
.. ir_01.rst : static IR drop with the feed at the met5 strap ends
.. ----------------------------------------------------------------------------

========================================
Run 19: static IR drop at the strap ends
========================================

1 Feed
======

Until run 16 each rail was fed over all of its met5 pin shapes along their
whole length, so the drop (0.05% in run 13) measured little more than the
lower layers. The chip's met5 straps meet the block's at its west and east
edges, and the block is now fed there. ``make power-sources`` reads the
routed DEF and writes a feed point at both ends of every met5 strap into
``signoff/gcv_feed.toml``, which the sign-off configuration includes. It
fails when a strap is broken or stops short of an edge, which
``make test-power-sources`` shows on a copy of the layout whose lowest
``VSS`` strap ends 718 um inside the east edge::

    power_sources: 1 met5 straps of VSS stop short of an edge, the first at y 24.48 um

The table below gives the feed of the layout of run 16.

====== ======== ============================== ===========================
Rail   Straps   Strap centres, y (um)          Feed points, x (um)
====== ======== ============================== ===========================
VDD    74       38.08 to 2023.68, every 27.2   10.12 and 2718.14 (148)
VSS    75       24.48 to 2037.28, every 27.2   10.12 and 2718.14 (150)
====== ======== ============================== ===========================

The strap ends lie on the core edge, 10.12 um inside the die on both sides.
The sign-off command holds each feed point at the ideal supply.

2 Result
========

``signoff run signoff/gcv.toml --only power,ir`` judged a copy of the layout
of run 16 on 4 cores. It took 15 minutes (the workload on the final netlist
and power 546 s, the two IR solutions 916 s) and ended::

    PASS  power        4 of 4 items passed, 546 s
    PASS  ir           2 of 2 items passed, 916 s
            note: static, with ideal supplies: VDD at the 148 points of power.sources; VSS at the 150 points of power.sources
    drop/VDD  0.34456 % (at most 3), 6.2 mV at u_corner_mem0.u_macro (1094.11, 312.99)
    drop/VSS  0.34956 % (at most 3), 6.29 mV at u_corner_mem0.u_macro (1094.11, 312.99)

The table below compares the feed over the pins with the feed at the strap
ends. Power is that of the workload at the typical corner with 5 mW added to
each SRAM.

==================== ========================= =========================
Figure               Run 13, over the pins     Run 19, at the strap ends
==================== ========================= =========================
Power                132 mW                    132.19 mW (SRAMs 63.47 mW)
VDD drop             0.05% (0.84 mV)           0.345% (6.20 mV)
VSS drop             at most 0.05%             0.350% (6.29 mV)
Limit                3% (54 mV)                3% (54 mV)
==================== ========================= =========================

The worst point on both rails is the south corner memory ``u_corner_mem0``,
about 1080 um from the west feed and 1620 um from the east one. The grid of
``flow/pdn.tcl`` meets the target with a margin of 2.65 points, so it is left
as it is.

3 Current density
=================

The sign-off command does not judge current density. The currents of
``ir/VDD.current.csv`` and ``ir/VSS.current.csv`` were compared with the
average limits of the technology LEF (``DCCURRENTDENSITY`` at 90 C), as the
table below gives.

============= ======================= ================= =================
Layer         Limit                   Worst on VDD      Worst on VSS
============= ======================= ================= =================
via4          2.49 mA per cut         3.25 mA           4.99 mA
met5 strap    10.17 mA/um (16.3 mA)   2.11 mA           2.06 mA
met4 ring     6.8 mA/um (11.8 mA)     4.47 mA           4.45 mA
met1 rail     2.8 mA/um (1.34 mA)     0.053 mA          0.065 mA
vias below    0.29 to 0.48 mA per cut 0.045 mA          0.049 mA
============= ======================= ================= =================

Four via4 cuts are over their limit, and all four join a met5 strap to the
met4 ring side of an east window bank next to the east feed: VDD at (2712.51,
990.08) with 3.25 mA and (2712.51, 1724.48) with 3.17 mA, and VSS at
(2715.91, 999.79) with 4.99 mA and (2715.91, 1738.08) with 3.23 mA. The
banks stand flush with the core's east edge in run 16, so their ring sides
lie 2 to 6 um from the feed points, and the via nearest the bank's
mid-height takes most of its 5.3 mA. That the hottest vias sit at the
banks' mid-height suggests that the solver draws each macro's current near
its centre rather than over the macro's own grid, so these figures are
likely upper estimates. Every crossing of a 1.6 um
strap with a 1.74 um ring side holds exactly one cut. The west feed vias
carry at most 0.17 mA. The floorplan after run 16 moves the right bank
column 60 um in from the east edge, and its layout must be measured again.

4 Not checked
=============

The analysis is static, at the typical corner, with ideal supplies at the
feed points. The SRAM power is Liberty's figure plus 5 mW, and the activity
comes from a simulation without cell delays, so glitches are left out.
Dynamic drop and the drop of the chip's own grid were not analysed. The
feed points were generated from the layout of run 16; a layout whose straps
move needs ``make power-sources`` again before its IR drop is judged.
