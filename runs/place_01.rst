.. ----------------------------------------------------------------------------
.. place_01.rst : placement on the plan's outline
.. ----------------------------------------------------------------------------

=====================================
Run 2: placement on the plan's core
=====================================

1 Result
========

The netlist of run 1 was placed on the plan's core of 2640 x 1980 um
(5.23 mm2) with ``make place``. Every flow check passed: constraints all
matched, the seven SRAMs were placed legally, every supply pin reached the
grid, and check_setup found no unconstrained endpoint. The scan swap turned
11,000 flops into scan flops, and 157 spare groups came to 2.47% of the cell
area. The floorplan check then failed on utilization::

    FAIL utilization 47.0% (cells 652647 um2, macros 1804117 um2, core 5227504 um2), at most 45.0% placed

.. image:: place_01.png
   :width: 600

2 Cause
=======

The plan sized the core for 0.60 mm2 of routed cells. The placed design
already holds 0.653 mm2, made of the table below's parts, before the clock
tree, hold buffers and timing repair.

=============================== ============
Part                            Area (um2)
=============================== ============
Synthesized cells                    489,429
Well taps (44,014)                    55,070
Spare groups                          14,733
Scan flops, port and repair buffers   93,415
Placed total                         652,647
=============================== ============

3 Timing
========

Setup met by 0.470 ns at the slow corner and hold by 0.060 ns at the fast
one, with ideal clocks. The worst core-clock endpoints were these::

    u_datapath.u_gather.setup_down_y[12]/D         slack 0.47
    u_datapath.u_gather.setup_twist_y[16]/D        slack 0.53
    u_control.u_fetch.outstanding_count[3]/D       slack 0.69
    u_lens_model.u_multiplier.product[51]/D        slack 0.74

The trial global route left 7 gcell edges over capacity by 7 tracks, all with
free tracks on other layers, so no channel needed soft blockages.

4 Fix
=====

The outline was regrown from the measured area. The placed cells are 1.33
times the synthesized area with the taps included, and the clock tree, hold
buffers and repair were allowed a further 8%, which makes the routed cells
1.44 times the synthesized area (0.705 mm2). With the SRAMs at 46% that is a
core of 5.45 mm2, rounded up to 5.50 mm2 (``CORE_UM2`` in the flow settings).
