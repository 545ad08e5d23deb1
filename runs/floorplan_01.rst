.. ----------------------------------------------------------------------------
.. floorplan_01.rst : SRAM pin access and the east channel, run 18
.. ----------------------------------------------------------------------------

============================================
Run 18: SRAM pin access and the east channel
============================================

1 Failure
=========

In run 13 the whole sign-off run failed its electrical check on one SRAM
address pin.

.. code-block:: text

   FAIL  electrical   slew/func/ss_100C_1v60: 1 pins over; worst
         u_win_bank1.u_macro/addr0[7] 1.602 ns (at most 1.5)

Run 16 passed at 1.15 ns on the same floorplan, so the margin was luck and
not design.

2 Diagnosis
===========

The right bank column stood flush with the core's east edge. Bank 1 (R180)
and bank 3 (MY) both turn the macro's west edge, which carries the port 0
address, select, write-enable and clock pins, to the east. Those pins then
faced the core edge with only the 10 um halo and the die margin in front of
them, and a wire that found the halo crowded ran round the bank.

The other pin edges were counted the same way. The south edge of the corner
memories carries 73 connected pins and faced a 60 um strip that had not been
sized from them. The column channel, the row channel and the north band
already exceed what their pins need.

3 Fix
=====

The floorplan script now counts the connected signal pins on each edge that
faces a channel and sizes the channel from them. A channel holds the halo, a
row of at least 14 um (the shortest row that gets a tap cell) and one track
for each wire that runs along it, at half of the tracks free on its layer.

* The right column stands 60 um from the east edge. Its 9 pins need 41 um on
  met4, and the macros' own spacing of 60 um is kept.
* The corner memories stand 75 um from the south edge. Half of their 73
  pins pass the middle of the edge on met3, which needs 75 um.
* The floorplan check in CI now fails a macro that is flush with an edge that
  its connected signal pins face. Its bad case pushes bank 1 flush with the
  east edge and sees ``u_win_bank1.u_macro flush with the east edge, which
  10 of its signal pins face``.

The data flow is unchanged: port 1 edges face the row channel and the fetch
band lies under the read-link pins. The specification's floorplan section
gives the channels.

4 Results
=========

The table below compares the runs. Slew and slack come from sign-off runs
with ``--only parasitics,electrical,clocks,slack`` (run 16 and run 18) and
from the whole run 13.

=================================== ============= ============= =============
Figure                              Run 13        Run 16        Run 18
=================================== ============= ============= =============
east banks from the east edge       0 um          0 um          60 um
corner memories from the south edge 60 um         60 um         75 um
worst SRAM pin slew, ss             1.602 ns      1.15 ns       0.887 ns
worst SRAM pin slew, tt             n/a           n/a           0.527 ns
worst SRAM pin slew, ff             n/a           n/a           0.364 ns
worst pin at ss                     bank1 addr0   bank1 addr0   bank2 addr1[6]
setup slack, ss, func               +0.722 ns     +0.501 ns     +1.030 ns
hold slack, ff, func                +0.078 ns     +0.085 ns     +0.097 ns
=================================== ============= ============= =============

The worst SRAM pin at the slow corner is now a port 1 address pin in the
column channel (``u_win_bank2.u_macro/addr1[6]``), and no east-edge pin is
among the worst. The picture below shows the east banks after routing, with
the wires of the east channel on their right.

.. image:: banks_01.png

5 Not checked
=============

Run 18's layout had DRC, LVS and the rest of the sign-off judged by the whole
run recorded in ``whole_02.rst``, not by this run. The sizing rule is a
track count, not a routed congestion measure of each channel.
