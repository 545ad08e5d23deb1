.. ----------------------------------------------------------------------------
.. equiv_01.rst : first equivalence check of the placed netlist
.. ----------------------------------------------------------------------------

======================================
Run 4: equivalence of run 3 with RTL
======================================

1 Result
========

``make equiv`` compared the placed netlist of run 3, with scan stitched and
spares placed, against the RTL. The scan enable was held at 0, both clocks
were listed and the check started from both resets. It ended without an
answer after 1420 s, which counts as a failure. The checker reported that
no relation between the registers was found, and suggested letting
registers that no reset sets take any value after reset. The log lines are
quoted in the tool notes' log excerpts.

A second try with that setting ended the same way after 1197 s. A third
compared the synthesized netlist, before any layout step, and ended the same
way after 577 s, so the open points come from synthesis, not from the scan
swap, the spares or the repair. A fourth, on the synthesized netlist in the
mode where registers may be merged or moved, ended without an answer after
361 s.

2 Diagnosis
===========

The check names these points and registers::

    points that differ, with registers paired by name or behaviour (165):
        u_control.u_scheduler.run_start, u_control.u_scheduler.run_slot and 161 more
    registers without partner: u_datapath.u_lane0.position_x, position_y and 16 more
    2832 registers of the golden stayed unknown

The lane position registers lose their low ten bits in synthesis, which keeps
registers by name but drops those that are constant or unread. The differing points rest on
registers that stayed unknown, and the check found no run in which the
designs part, so they are not shown to be faults. Most registers without a
reset (payload and datapath registers) are among the unknown ones.

3 Next
======

The next attempt lists the dropped bits for the check, gives it the
synthesis's hints written with the register changes, and takes the large
units one at a time if the whole design still runs out of time. Until then
the equivalence of the netlist with the RTL is unproved, and the target fails.
