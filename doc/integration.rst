========================
GCV integration notes
========================

1 Connections
=============

The block is delivered as a hard macro with the views listed in the README.
The tile tap enters on the west edge, the read link on the north edge, and
AHB-Lite, the interrupt, clocks, resets and test ports on the south edge.

The table below lists what the chip must provide at each interface.

============= =================================================================
Interface     Requirement
============= =================================================================
Tile tap      Flop-to-flop from the dewarp engine. The tap has no ready, so
              the block never stalls the engine.
Read link     Flop-to-flop with the frame-buffer fabric. The fabric's request
              queue holds ``RD_CREDITS`` requests (parameter, 4 by default),
              and the fabric returns a credit as it takes a request out.
              The fabric's end of the link must be reset by ``rst_n``, so
              that a core reset never leaves a tag in flight.
AHB-Lite      Single 32-bit transfers. Each transfer crosses to the core
              clock and takes about 8 to 12 HCLK cycles.
Interrupt     ``irq`` is a level from a register, cleared by writing 1 to the
              STATUS bits that raised it.
Resets        ``rst_n`` and ``hresetn`` are active low, at least 60 ns long,
              and may be asserted asynchronously in any order. ``hresetn``
              must be released just after a rising ``hclk`` edge, as
              AHB-Lite defines it, within the AHB-Lite input budget of
              9 ns.
Test          ``scan_en`` and ``test_mode`` are 0 in functional mode.
============= =================================================================

2 Timing
========

The block is delivered in two grades on one die per revision: grade 80 with
``clk`` at 12.5 ns and grade 100 with ``clk`` at 10 ns. The layouts, pins,
clock tree and hand-off views are the same for both, and so are the port
budgets below, which are the neighbors' clock-to-output and wire. At 10 ns a
read-link output has 3.7 ns after its clock edge, so every read-link output,
like every input, is a register at the pin. The crossings between ``hclk``
and ``clk`` are bounded by one core period. The hand-off carries the
functional constraints of both grades (``gcv_func.sdc`` and
``gcv_func_100.sdc``) and the scan shift constraints, which are common. The
Liberty views hold the ports' setup, hold and clock-to-output arcs, which
do not depend on the period. ``make handoff`` writes each corner's view
with the constraints of each grade and compares the two
(``scripts/compare_liberty.py``: equal text, every number within 0.1 ps or
0.1 fF). In run 52 (release 2.0) they agreed at all three corners on both
revisions, the largest difference 0.00001 ns, so one view a corner serves
both grades, and
``grades.txt`` in each hand-off folder says so. Where the two differ, the
hand-off keeps a grade 100 view (``gcv_100_CORNER.lib``) beside the other.

The port budgets of the table below count from the mean clock arrival at the
block's registers, and assume that the neighbors' clock trees arrive near
3 ns.

============= ======== ============ ============
Interface     Clock    Input (ns)   Output (ns)
============= ======== ============ ============
``tap_*``     clk      4.4
``rd_*``      clk      6.3          6.3
``ahb_*``     hclk     9.0          9.0
``irq``       clk                   5.6
============= ======== ============ ============

The core clock tree of the block has an insertion delay of 2.6 to 3.2 ns at
every flop and macro clock pin at the slow corner, with a skew of at most
0.6 ns, so the chip's tree must deliver ``clk`` to the block's pin in phase
with the neighbors' trees less that delay. Run 66 (release 2.3) measured
2.653 to 3.072 ns at the slow corner on the sign-off extraction, with a skew
of 0.419 ns. The tree is the same at both grades. HCLK is asynchronous to
``clk`` and has its own tree, with 1.407 to 1.628 ns of insertion at the
slow corner.

2.1 Scan
--------

The block has eight scan chains between ``scan_in[k]`` and ``scan_out[k]``
on the south edge. Shift mode holds ``test_mode`` and ``scan_en`` high and
shifts at 25 MHz (40 ns). The chains of the final A0 layout (run 66) are
given in the table below. B0 keeps them, since its change reconnects only
the data, reset and gate pins of spare cells.

======= ======== ======== ==============================================
Chain   Clock    Flops    Note
======= ======== ======== ==============================================
0       hclk     117      the AHB clock domain
1 to 6  clk      1631     each
7       clk      1632
======= ======== ======== ==============================================

A chain's flops sit in order of placement. The core-clock chains hold the
spare flops, so a metal change that uses a spare flop leaves the chain
whole. The tester must hold both resets steady while it shifts, because
test mode bypasses the reset synchronizers.

3 Power
=======

The supplies are ``VDD`` and ``VSS`` on horizontal met5 straps of 1.6 um
that cross the whole core. Each strap ends on the core edge, 10.12 um inside
the die, at x = 10.12 um in the west and x = 2718.14 um in the east, and the
chip's met5 straps must meet both ends of every strap. The table below gives
the straps.

====== ======== =======================================
Rail   Straps   Strap centres, y (um)
====== ======== =======================================
VDD    74       38.08 to 2023.68, at a pitch of 27.2
VSS    75       24.48 to 2037.28, at a pitch of 27.2
====== ======== =======================================

Over each SRAM the straps widen to 4.8 um between the macro's west and east
edges, so that each crossing with the SRAM's ring holds three via4 cuts. The
wider parts are not pins. The pins are the 1.6 um straps from edge to edge,
and the LEF view covers the rest of the block with an obstruction on every
layer up to met5.

The static IR drop is held to 3% per rail (54 mV) with 5 mW for each SRAM,
for the block and the chip's grid together. With every strap end held at
the supply, the final A0 layout drops 3.88 mV (0.216%) at grade 80
(91.2 mW) and 4.28 mV (0.238%) at grade 100 (104.7 mW) on the worse rail, in
run 66. The chip's grid may therefore drop up to 50.1 mV (2.78%) per rail
at the strap ends at grade 80, and 49.7 mV (2.76%) at grade 100.
A strap end that is left unconnected raises the block's own share.

Every segment and via cut of both rails carries at most 80% of the
technology LEF's average current limit at 90 C, in the analysis of grade
100, which draws more. The worst is a via4 cut near the east strap ends, at
(2655.7, 1003.7) um, at 0.328 of its limit on VSS, and a via4 cut at the
west strap ends at 0.269 on VDD (run 66). The workload draws at most 1.11
times that power at the fast corner (1.95 V), within the 1.25 that 80%
allows.

Three things stay unchecked at the block's level. The current density of
the signal nets is not judged. The drop and current are static, so dynamic
drop and peak currents are left to the chip's analysis. The chip's grid
beyond the strap ends is the chip's.

3.1 Block power
---------------

The block's power on the testbench's workload run (four cameras at one tile
per 128 cycles) is given in the table below for each grade and corner, from
the final A0 layout of release 2.3 with its sign-off extraction and the
activity of each grade's sign-off run (run 66, ``make power-corners``).
Each figure holds 5 mW for each SRAM, which the limits add, because the SRAM
views give typical figures only and leave out most of the array's power.
The SRAMs' share is therefore an estimate at every corner but the typical
one. B0 draws the same within 0.01 mW at both grades (run 66's sign-off
runs of B0).

================= ============= ============== ============= ==============
Corner            Grade 80 (mW) Of the typical Grade 100     Of the typical
                                               (mW)
================= ============= ============== ============= ==============
tt, 1.80 V, 25 C  91.2          1.000          104.7         1.000
ss, 1.60 V, 100 C 82.7          0.906          94.0          0.898
ff, 1.95 V, -40 C 97.7          1.071          112.8         1.077
ff, 1.95 V, 100 C 100.8         1.105          116.4         1.112
================= ============= ============== ============= ==============

At the typical corner the clock network takes 21.5 mW at grade 80 and
26.8 mW at grade 100, the registers 15.2 and 18.8 mW, the other logic 8.0
and 9.9 mW, and the SRAMs 46.5 and 49.2 mW, of which 35 mW is the added
figure. The goals are 97 and 24 mW at grade 80 and 112 and 30 mW at grade
100, at the typical corner. Each SRAM port's clock is gated in the block,
and so is every register group that loads in few cycles (specification,
section 2.4), so the SRAMs' and the registers' share follows the use of
their ports and the rate of tiles. An idle block still draws the clock
network, the clock pins of the gate copies and the clock power of its
ungated registers. Release 2.1 took 106.1 and 123.3 mW, with 24.7 and
30.8 mW in the clock network.

3.2 Density fill
----------------

The block's GDS holds the cells' own fill and decap cells but no metal or
diffusion density fill. Density fill is left to the chip, which fills the
block's area with the rest of the die. The block's own DRC run is judged
without density rules (its report notes that density was not checked).

4 Software
==========

After reset, software writes the camera models, sets COMMIT for each camera,
sets the thresholds and IRQ_ENABLE, and then sets CTRL.ENABLE. A camera model
takes effect at the camera's next tile (0, 0) after its COMMIT bit was set.
Software must not write a camera's model registers while its COMMIT bit is
set.

5 Views
=======

``make handoff`` writes the views of the routed block into
``build/handoff/``: the GDS, an abstract LEF, the netlist, the SDC of both
modes, and a SPEF and a Liberty timing model for each corner, taken from the
sign-off extraction. Each timing model is written in a session of its own and
without the port drivers of the SDC, which the chip's own drivers replace.
The models leave out the block's path exceptions with ``-through`` or
``-to``, so they can be tighter than the block's own timing. The SRAMs have
typical views only, so every SRAM arc in the models is an estimate.

6 Stepping B0
=============

Stepping B0 is a metal-only change of A0. Its ports, pins, outline, cell
placement, base layers, clock tree and timing views are those of A0, within
the slack given in the README, so a chip built for A0 takes B0 unchanged.
What differs is seen at the read link and in one register bit, as the table
below gives (the interface description, section 6, specifies both).

=============== ================================= ==============================
Item            A0                                B0
=============== ================================= ==============================
Read link       up to 12 windows outstanding      at most 8 windows outstanding
STATUS[4]       reserved, reads 0                 UNCHECKED, W1C, set by SIZE
                                                  and EDGE retirements
=============== ================================= ==============================

Software written for A0 runs on B0. Software for B0 can clear UNCHECKED
with the other STATUS bits by writing 0x1F.

Release 2.2 changes every layer of A0, from the clock gates of its RTL to
its placement, clock tree and routing, so its A0 and B0 replace those of
release 2.1 together. B0 of release 2.2 is a metal-only change of release
2.2's A0, made again by the change script, and must never be paired with
the base layers of an earlier release. Releases 1.2 and 2.0 replaced their
predecessors' pairs in the same way.
