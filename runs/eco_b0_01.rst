.. ----------------------------------------------------------------------------
.. eco_b0_01.rst : B0 metal-only change on A0's routed layout
.. ----------------------------------------------------------------------------

=====================================================
Run B0-2: metal-only change from A0 to B0
=====================================================

1 Change
========

B0 was made from the routed A0 database of run 13 (``6_final.odb``, setup
+0.722 ns and hold +0.078 ns at sign-off) by ``flow/eco_b0.tcl``, which
``make eco-b0`` runs in the router on four threads. The script finds every
object by name and the spare groups by their place, connects the spare pins
of both changes, removes the wires of each net whose pins changed, and
routes those nets again on met1 to met4 (incremental global route, then
detailed route). Antennas are cured with metal bridges only. No cell is
added, removed, moved or resized, and fill and taps keep their places, which
the script checks against the database it started from.

A signal more than 250 um from its spare gate comes through spare
inverters laid evenly along the way, because every spare is of the smallest
size. A net that a spare NAND2, NOR2, AOI21 or MUX2 drives gets 150 um,
because these drive less than an inverter. The nearest copy of each input is used, through the buffers and
inverters of repair.

The outstanding limit moves every load of ``u_control.u_fetch.alloc_grant``
to three MUX2s that pass the grant while bit 3 of the outstanding count is
low and the group's tie-low otherwise. The two ``inv_4`` repair buffers among
the loads lead the grant's deep cones and have a MUX2 of their own. Bit 3
comes from its register over three inverters, about 640 um, since the
count register lies far from the grant's loads in this placement.

UNCHECKED is a spare flop beside STATUS, on its ``clk`` leaf, with its reset
moved from the tie to the STATUS registers' reset. Its next state is a MUX2
that gives the tie-high on either retirement pulse (a NOR2 of
``retire_size_pulse`` and ``retire_edge_pulse``) and otherwise the AOI21 hold
term, the bit and not the write-one-to-clear strobe with write data bit 4.
The read data register of bit 4 takes its old input ORed with the read
strobe, ``u_regs.status_read_select`` and the bit, so that it still holds
while no read is under way. The read strobe has no name in the netlist and
is found as the gate that combines the slave's ``reg_valid`` and
``reg_write`` registers.

2 Spare cells
=============

The table below lists the spare cells used, from ``eco_spares.txt``.

========= ==================== ========= =====================================
Change    Instance             Cell      Drives
========= ==================== ========= =====================================
limit     spare_82_inv_1       inv_1     count bit 3, inverted (1st of 3)
limit     spare_95_inv_1       inv_1     count bit 3 (2nd of 3)
limit     spare_108_inv_1      inv_1     count bit 3, inverted, to the MUX2s
limit     spare_107_mux2_1     mux2_1    gated grant to both ``inv_4`` loads
limit     spare_95_mux2_1      mux2_1    gated grant to 8 loads near y 1277
limit     spare_108_mux2_1     mux2_1    gated grant to 8 loads near y 1419
unchecked spare_248_flop0      sdfrtp_1  UNCHECKED
unchecked spare_248_mux2_1     mux2_1    next state
unchecked spare_248_a21oi_1    a21oi_1   hold term, inverted clear
unchecked spare_248_inv_1      inv_1     UNCHECKED inverted
unchecked spare_249_nor2_1     nor2_1    either retirement pulse, inverted
unchecked spare_248_nand2_1    nand2_1   read select and UNCHECKED, inverted
unchecked spare_248_nor2_1     nor2_1    the same, inverted again
unchecked spare_249_a21oi_1    a21oi_1   read data bit 4, inverted
unchecked spare_249_inv_1      inv_1     read data bit 4
========= ==================== ========= =====================================

The limit takes 6 gates and UNCHECKED 8 gates and a flop, against the
ceiling of 30 gates a change. Groups 248 and 249 are the two beside STATUS.

3 Routing
=========

32 nets were routed again, 14 of them new. The detailed route found one met1
spacing violation in its first pass and none after the second. Global route
added metal bridges on 2 nets for antennas. The whole script takes about a
minute::

    PASS 0 router violations
    PASS 0 antenna violations
    PASS 0 cells added, 0 removed, moved or resized
    PASS 0 unrouted nets
    PASS 0 slew or capacitance violations on touched nets

4 Timing
========

Both layouts were extracted by the sign-off command (``--only
parasitics,slack``), and the paths below were timed on that extraction at
the slow corner in functional mode. The table below compares them.

======================================== ================ ================
Path                                     A0 (ns)          B0 (ns)
======================================== ================ ================
allocator, through the old grant         +2.016           +0.955
allocator, through the count bit chain   n/a              +0.648
read data bit 4, setup                   +3.082           +2.361
UNCHECKED flop input, setup              n/a              +5.119
UNCHECKED flop input, hold (slow)        n/a              +1.459
whole design, setup                      +0.722           +0.648
whole design, hold (fast, sign-off)      +0.078           +0.078
======================================== ================ ================

The sign-off slack check passed in both modes at all three corners on B0
(45 of 45 items). The allocator path through the count bit is now the worst
setup path of the design, from ``outstanding_count[3]`` to
``slot_beats[82]``, and it loses 1.37 ns against the A0 grant path. Of that,
the MUX2's select input takes 1.30 ns and the three inverters take 2.38 ns.
The router's own extraction in the script gave +0.691 ns for the same path,
and on the touched nets +1.084 ns of hold at the slow corner, +5.668 ns of
setup and +0.302 ns of hold at the fast corner.

5 Equivalence
=============

``make synth-b0`` synthesized the patched RTL (44,421 cells, 11,001
registers). ``make equiv-b0`` compared the routed B0 netlist with the
patched RTL, with the job of A0 on four threads and the B0 synthesis as
hints. It gave no answer in 600 s: the search for a relation between the
registers reached the end of its time budget (the line is quoted in the
tool notes' log excerpts).

The same job with a budget of 2400 s on two threads ended the same way
after 1668 s. The 58 undecided points lie in the lens model's multiplier
(``u_lens_model.multiplicand``), which repair restructured, and the
unpartnered registers are 20 low bits of lane 0 that synthesis removed and
the spare flops, none of them in the changed logic.

6 Bad case
==========

``make test-eco-b0`` runs the change with ``tests/cases/eco_b0_bad.tcl``,
which lifts both reaches to 100 mm, so that no spare inverter is laid. The
checks then refuse it::

    FAIL 7 slew or capacitance violations on touched nets

The pins over their limits include ``outstanding_count[3]`` and the select
inputs of the three MUX2s.

7 Not checked
=============

* DRC and LVS of B0's GDS, and the sign-off checks other than parasitics and
  slack.
* The equivalence of B0 with the patched RTL, which is undecided.
* The scan chain through the UNCHECKED flop, which kept its chain position,
  and the netlist simulations.
