.. ----------------------------------------------------------------------------
.. spares_01.rst : spare groups fixed at legal sites, run 18
.. ----------------------------------------------------------------------------

=========================================
Run 18: spare groups fixed at legal sites
=========================================

1 Failure
=========

The project's layout check missed the spare reach in runs 13 and 16.

.. code-block:: text

   FAIL 142135 of 142185 standard-cell points on a 5 um raster within 75 um
        of a spare group along each axis, farthest 81.5 um at (2158, 748)

2 Diagnosis
===========

The groups were dropped at their grid points after global placement, at
places that were not legal, and their reach was judged there. Legalisation
then moved group members up to 57 um, so the routed groups were not where
they had been judged. Adding groups with a margin (run 17) doubled their
count to 486 and still missed.

3 Fix
=====

Each group is now placed at free sites of two neighbouring rows, between the
tap cells, in three pieces, and fixed before legalisation. The third piece
goes where it brings the mean of the members' centres nearest to the grid
point. The gap fill then walks the layout check's own 5 um raster, outside
the macro halos, against the centres of the groups as placed, and adds a
group ahead of every point that no group reaches. Nothing moves the groups
after that, so the check sees the same centres in the routed layout.

4 Results
=========

The table below compares runs 16 and 18 by the project's layout check on the
routed layout.

================================== ================ ================
Figure                             Run 16           Run 18
================================== ================ ================
spare groups                       249              222
groups added in gaps               31               4
spare area, share without taps     23,382 um2,     20,832 um2,
                                   3.56%            3.16%
nearest neighbour, largest         145.8 um         146.5 um
points out of reach                50 of 142,185    0 of 141,635
farthest point along an axis       81.5 um          73.9 um
members from their group's centre  up to 30.2 um    up to 15.3 um
routed utilization                 46.0%            45.9%
================================== ================ ================

Every group still holds two resettable scan flops on ungated ``clk`` leaves,
with the reset on its tie cell, and a NAND2, NOR2, inverter, MUX2 and AOI21.
Four extra groups sit beside the outstanding count and the STATUS register.
The B0 site check finds 6 groups within 150 um of the allocator (nearest
11 um) and 6 of the register file (nearest 7 um), and 2.290 ns of slack on
the allocator path. The pending row ``spare_reach`` is cleared.

The picture below shows the macros and the spare groups of the routed layout
of run 18, with every other cell left out.

.. image:: spares_01.png

5 Not checked
=============

The reach is the project's own reading of "groups at most 150 um apart" (a
square grid of 150 um leaves every point within 75 um along each axis). The
spacing between neighbouring groups is checked as well. Whether a particular
future change finds enough spares near its site is not judged beyond the two
B0 sites.
