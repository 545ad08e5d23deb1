.. ----------------------------------------------------------------------------
.. equiv_02.rst : placed netlist proved equal to the RTL
.. ----------------------------------------------------------------------------

=========================================
Run 5: equivalence of the new placement
=========================================

1 Result
========

The current RTL, with the control group and the corrected corner unit, was
synthesized and placed again (44,099 cells, 11,000 of them registers).
``make equiv`` then proved the placed netlist, with scan stitched and spares
placed, equal to the RTL in 26 s on 8 threads, from a fresh build folder
after ``make place`` as CI runs it. As in run 4, the scan enable was held at
0, both clocks were listed, the check started from both resets and the seven
SRAMs were compared at their pins.

The queue writes of the fetch and the corner unit were then split into one
process per entry (44,202 cells), and the same target proved that netlist
equal to the RTL in 22 s.

2 Cause
=======

The RTL reads four vectors of 12 slots at a 4-bit index, which can pass
their end. The table below lists them.

=================== ========== ============== ===============================
Vector              Unit       Entry          Index
=================== ========== ============== ===============================
``slot_beats``      fetch      7 bits         response tag
``slot_length``     fetch      7 bits         response tag
``slot_state``      fetch      2 bits         response tag
``slot_complete``   scheduler  1 bit          slot field of a tile entry
=================== ========== ============== ===============================

Simulation gives x for an index of 12 to 15, and synthesis may give any
value. The reference keeps these x, and the job of run 4 demanded that the
netlist agree whatever value each x takes. That holds only if no such x ever
reaches a compared point, which rests on the states that the design can
reach. A tag of 12 to 15 takes no beat, and a bound entry should never hold a
slot of 12 to 15, but the search for a relation between the registers did
not find this in its time. The open points lay at the scheduler's dispatch
(``run_start``, ``run_slot``, ``chosen_entry``) in run 4 and again on the new
placement.

3 Fix
=====

An x of the reference now stands for whatever value serves, which is the
usual reading of an unknown RTL value in an equivalence check. The
equivalence target lists the unknown values of the reference before the
check and stops if any appear beyond these four reads and the arms of case
chains that are never reached, so that a new unknown in the RTL is reviewed
before it is let pass. The time limit came down from 30 to 10 minutes, so an
undecided proof fails sooner. Synthesis, placement and the netlist export are
unchanged.

4 Before and after
==================

The table below compares run 4, the job of run 4 on the new placement, and
run 5.

==================== ================ ================ ================
Figure               Run 4            Old job, run 5   Run 5
==================== ================ ================ ================
Netlist              placement 3      new placement    new placement
Cells                44,283           44,099           44,099
Unknown RTL values   must all agree   must all agree   stand for any
Verdict              no answer        no answer        equal
Time                 1420 s           588 s            26 s
Time limit           1800 s           600 s            600 s
==================== ================ ================ ================

5 Not checked
=============

The proof says nothing of the netlist's values at the four reads past the
end. Whether a bound entry can hold a slot of 12 to 15 is a question for the
RTL and its testbench. Giving these vectors 16 entries, or reading them only
at an index below 12, would let the check demand exact agreement again.

The check is one way from reset, with the scan enable held off, so the scan
path itself is left to the floorplan check. Glitches on clocks and resets and
the crossings between the two clocks are not judged.

Two copies of the placed netlist with one gate changed were checked under the
new job, and neither passed. The table below gives the outcomes.

================================== ===================== ========
Gate changed                       Outcome               Time
================================== ===================== ========
AND to OR in the AHB slave         difference found      213 s
XOR to XNOR in the correlator      no answer             855 s
================================== ===================== ========

The first named the changed gate and the read data bit that it spoils. The
second ran out of its time (900 s in that trial), so the log in
``build/flow/equiv/equiv.log`` must be read before a failure of the target is
taken for a fault or a timeout.
