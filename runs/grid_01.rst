.. ----------------------------------------------------------------------------
.. grid_01.rst : current density of the supply grid, runs 32 to 34
.. ----------------------------------------------------------------------------

===================================================
Runs 32 to 34: current density of the supply grid
===================================================

1 Check
=======

The IR analysis of the sign-off command writes the current of every
resistor of each rail into ``ir/VDD.current.csv`` and ``ir/VSS.current.csv``
but judges no current density. ``scripts/check_current_density.py`` reads
both files with the routed DEF, the technology LEF and the SRAM LEFs. It
divides a segment's current by the drawn width of the widest shape on its
layer that holds it (supply wire, via metal or SRAM ring) and a via's current
by the cut count of the via array that joins its two nodes. It compares each
with the ``DCCURRENTDENSITY AVERAGE`` of its layer and fails above 80%. A
missing file, an unknown layer, a layer without a limit, a segment without a
shape, a via without a cut count or a line that it can't read fails it.
``make check-current-density`` runs it, and ``make test-current-density``
runs it on two bad copies of the ``VSS`` file, one with a via4 resistor
raised to 100 mA and one with a line cut short. Both fail::

    current_via_bad: FAIL VSS via4 100.0000 mA/cut at (23.92, 24.48) is 40.161 of the limit, above 0.8; 1 cuts, 100.000 mA in all
    current_line_bad: FAIL VSS: line 326698 of .../current_line_bad.csv not understood: met4,2655.6500

``make signoff`` runs both on A0 and the check on B0, each on its own IR
analysis.

2 Release 1.0 (run 32)
======================

Run 32 is the check on the current files of run 30, the release 1.0 build
from a fresh clone. It read every one of the 326,080 ``VDD`` and 326,745
``VSS`` resistors and failed::

    via4      2.0450 mA/cut     2.49     0.821  (165.71, 1370.88)     cut, 1 cuts, 2.045 mA in all
    via4      2.7290 mA/cut     2.49     1.096  (2655.65, 1003.68)     cut, 1 cuts, 2.729 mA in all

3 Cause
=======

The analysis draws each SRAM's current at one terminal at the macro's
centre (the voltage file puts ``u_win_bank1.u_macro/vssd1`` at (2316.33,
1731.47)), which joins the ring sides at the macro's mid-height. The met5
straps cross each met4 ring side 15 times per rail, every 27.2 um, but a
ring segment between two crossings has about twice the resistance of a via4
cut. Most of a ring side's current therefore leaves through the one or two
crossings next to mid-height, and the east ring sides of the east window
banks, nearest to the east feed, take most of their macro's 5.3 mA. A 1.6 um
strap on a 1.74 um ring side holds one 0.8 um cut, with the met5 enclosure
of 0.31 um, so that crossing's single cut carried 2.73 mA.

4 Fix
=====

Each crossing of a strap with an SRAM ring now holds three cuts.
``flow/post_pdn.tcl`` widens every met5 strap to 4.8 um over each SRAM, from
the macro's west edge to its east edge, and ``flow/post_route.tcl`` replaces
each ring via with the same via in three rows. Two crossings of the tile
buffer's ``VSS`` ring at y = 1166.88 um lie 1.36 um from the end of a ring
side and keep one cut, and they carry 0.003 and 0.089 mA. The strap ends, the
pins and the feed points are unchanged.

Run 33 placed the three-cut vias with the wide straps, before placement. The
grid met the target, but the all-layer XOR against release 1.0's GDS
(``scripts/gds_xor.py --all-layers``) found 33 layers that differ, from
diffusion up. Two placements located the cause. With the wide straps alone
the placed DEF's components equal release 1.0's, and with the taller vias
alone they differ from global placement on. The vias' met4 lies inside the
ring side, but the global router counts it as a blockage of its own, which
moves the routability-driven placement. Run 34 places the vias after
detailed routing instead, where they touch no signal wire.

5 Result
========

Run 34 is the flow of commit db52aa8 to GDS and ``signoff run --only
power,ir`` on it, 6 minutes on the power and IR steps::

    PASS  power        4 of 4 items passed, 182 s
    PASS  ir           2 of 2 items passed, 347 s
    figures: power_mw=129.54

The table below gives the worst segment and cut of each layer, as a fraction
of its average limit, in run 32 (release 1.0) and run 34.

====== ============================ ============================ =========================== ===========================
Layer  VDD, run 32                  VDD, run 34                  VSS, run 32                 VSS, run 34
====== ============================ ============================ =========================== ===========================
met1   0.042 (0.118 mA/um)          0.043 (0.120 mA/um)          0.048 (0.135 mA/um)         0.045 (0.127 mA/um)
met4   0.300 (2.04 mA/um, ring)     0.266 (1.81 mA/um, ring)     0.299 (2.03 mA/um, ring)    0.267 (1.82 mA/um, ring)
met5   0.130 (1.32 mA/um)           0.133 (1.36 mA/um)           0.175 (1.78 mA/um)          0.192 (1.95 mA/um)
via    0.033 (0.010 mA/cut)         0.034 (0.010 mA/cut)         0.035 (0.010 mA/cut)        0.039 (0.011 mA/cut)
via2   0.025 (0.012 mA/cut)         0.026 (0.012 mA/cut)         0.026 (0.013 mA/cut)        0.029 (0.014 mA/cut)
via3   0.025 (0.012 mA/cut)         0.026 (0.012 mA/cut)         0.026 (0.013 mA/cut)        0.029 (0.014 mA/cut)
via4   0.821 (2.05 mA, 1 cut)       0.315 (0.78 mA, 1 cut)       1.096 (2.73 mA, 1 cut)      0.401 (3.00 mA, 3 cuts)
====== ============================ ============================ =========================== ===========================

The hottest ``VSS`` crossing is the same one, at (2655.65, 1003.68) on the
east ring side of ``u_win_bank3`` (the release 1.0 record calls it bank 1),
and now carries 3.00 mA in three cuts. The hottest ``VDD`` via4 is no longer on a
ring: it is a core crossing at (148.12, 1370.88), west of the tile buffer.
The met5 strap beside the east feed carries a little more, 0.192 of its
limit, because the ring now takes more of the current through that strap.

The static drop fell from 0.355% to 0.324% on ``VDD`` (5.84 mV) and from
0.341% to 0.312% on ``VSS`` (5.62 mV), because the rings join the straps
through three times the cuts.

The all-layer XOR of run 34's GDS against release 1.0's, 40 s on 8
workers, found every layer equal but via4 (71/44, 832 differing areas, two
new cuts at each of 416 crossings) and met5 (72/20, 422 areas, both edges of
211 widened strap lengths)::

    GDS XOR PASSED: every drawn layer equal but those listed as DIFFERS

A partial sign-off run on the same layout passed grid, macros, routing, DRC
and LVS. The pictures below show the east ring side of east window bank 3
at the hottest crossing, (2655.65, 1003.68), in release 1.0 and in run 34,
with the supply grid and the signal wires. The met5 straps (light blue) are
4.8 um wide over the macro and 1.6 um beyond its edge, and the signal wires
are the same in both.

.. image:: grid_01_before.png
   :width: 45%

.. image:: grid_01_after.png
   :width: 45%

6 Fast corner
=============

The analysis runs at the typical corner. ``make power-corners`` reports the
workload's power of the sign-off run at the typical corner and at 1.95 V,
cold and hot, with the same activity, extraction of the fast corner and
SRAM power, one corner per run. On run 35 it gave::

    tt_025C_1v80     129.53 mW with 5.0 mW for each of 7 SRAMs, 1.000 of the typical
    ff_n40C_1v95     139.33 mW with 5.0 mW for each of 7 SRAMs, 1.076 of the typical
    ff_100C_1v95     143.70 mW with 5.0 mW for each of 7 SRAMs, 1.109 of the typical

The SRAM views are typical only, so their 63.5 mW stays fixed, and the
standard cells alone rise from 66.0 mW to 80.2 mW, by 1.215. A rail's
current rises by less than the power ratio, since the supply rises with it,
so even 1.215 lies within the 1.25 that the 80% target allows, and the worst
cut, 0.401 of its limit, would reach 0.49.

7 Not checked
=============

The check covers the two supply rails, not the signal nets, whose current
density the sign-off command does not judge either. The currents are those
of the static analysis at the typical corner with ideal supplies at the
strap ends, so dynamic drop and peak currents are not covered, nor is the
chip's grid beyond the strap ends. The SRAM currents are Liberty's typical
figure plus 5 mW, drawn at each macro's centre, and are therefore estimates.
