.. ----------------------------------------------------------------------------
.. reset_01.rst : AHB slave after hresetn, release 2.3, runs 65 to 67
.. ----------------------------------------------------------------------------

==============================================
Runs 65 to 67: the AHB slave after hresetn
==============================================

1 Fault
=======

An AHB-Lite master may start a transfer in the first cycle after HRESETn
rises, because AHB-Lite releases HRESETn synchronously after a rising HCLK
edge. Release 2.2's slave took its reset from the HCLK reset synchronizer,
so its transfer state stayed in IDLE for two more HCLK edges, with
HREADYOUT high and HRESP low. An address phase on either edge was not taken,
and its data phase ended OKAY at once: a write was lost and a read returned
0. The testbench's master waited out the same two edges, so no test placed
an access there. Release 2.2's own bench, with that wait removed and the new
accesses below, fails on release 2.2's RTL at 12.5 ns (``make
test-ahb-release``, run 65):

::

    ERROR 203.9 ns: ID reads 0x00000000
    ERROR 23683.9 ns: register after a write at HCLK edge 1 after both resets: 0x010 reads 0x00000010, expected 0x00000033 under mask 0xffffffff
    ERROR 25203.9 ns: register after a write at HCLK edge 1 after hresetn: 0x010 reads 0x00000011, expected 0x00000033 under mask 0xffffffff
    ERROR 226643.9 ns: read at HCLK edge 1 after hresetn answered OKAY with 0x00000000, register holds 0x00001111
    ERROR 228803.9 ns: read at HCLK edge 2 after hresetn answered OKAY with 0x00000000, register holds 0x00001111

2 Fix
=====

The slave's three transfer-state flops now take ``hresetn`` as it arrives,
and its other HCLK registers keep the synchronized reset. The synchronized
copies of the core's acknowledge and ``core_ready`` hold their reset value
1 until the fourth HCLK edge after the release, so a transfer taken on the
first edges waits in WAIT for the core's real levels and then completes
once, or ends in ERROR if the core is not ready. The functional constraints
give ``hresetn`` the AHB-Lite input budget of 9 ns, so its recovery and
removal are timed like any bus input, and it leaves the reset crossing
entry. The sign-off configuration gives it that budget as a port entry.

The core side already ends a transfer in ERROR while the core is in reset,
and the tap and the read link answer no transfer, so no other port has the
fault. The allocator testbench's master, which is locked, still waits two
HCLK edges after ``hresetn``; it makes no AHB access that the change
affects.

The testbench's master now drives an address phase as soon as ``hresetn``
is high. The resets run places a write and a read on the first and on the
second HCLK edge after a release 1 ns after a rising HCLK edge, four times
with ``hresetn`` alone while tiles stream and twenty times with both resets
at 60 ns, and checks each response, the register afterwards and a second
write 30 HCLK cycles later. ``make test-ahb-release`` applies release 2.2's
reset connection to a copy of the RTL and sees the resets run fail at both
periods on the last line above.

3 Runs
======

Run 65 is the working copy's flow to GDS at commit 855bb5c, B0 made from it
by the change script, and ``signoff run --only`` on the timing, clock,
crossing and constraint checks at 10 ns for both revisions. Its first
``sdc`` check failed, since a timed ``hresetn`` needs a port entry:

::

    FAIL  sdc          20 of 21 items passed, 366 s
          fail input_delay/func: hresetn: no [[timing.port]] gives input_ns (the SDC has [0, 9] ns against the mean clock arrival at ss_100C_1v60)

With the entry it passed. B0's change bad case, a spare inverter every
40 um, stayed within the 30-gate limit on this layout and passed every
check of the change, so ``test-eco-b0`` failed; the bad case now puts an
inverter every 10 um, which the script refuses at 127 gates. Run 65 also
holds the working copy's bench runs and bad cases, and ``.ci/run`` on a
clean clone of commit c6ec384 with an empty home folder, which ended
``ci: 19 passed, 0 failed`` after 29 minutes beside run 66.

Run 66 is ``make signoff SIGNOFF_RECORD=--record`` from a fresh clone of
commit 129db2e with an empty build folder. Its flow rebuilt run 65's A0
layout DEF for DEF. It took 4 h 30 min, with the working copy's release runs
beside it. Its four sign-off runs ended:

::

    SIGNOFF PASS gcv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gcv_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS gcv_b0: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS gcv_b0_100: 30 passed; not applicable: rebuilt, levels, faults, record
    signoff: 51 passed, 0 failed

Every own check and bad case that it ran passed, among them the mutant
proof (mutant 92 proved on the gated corner unit), the gating and dispatch
proofs, the AHB reset runs with their bad slaves, the port gate check in 24
runs, the B0 change with its bad case, the B0 equivalence jobs, the
base-layer XOR and the spare map. The hand-off views of both revisions
ended it, and each corner's Liberty view serves both grades (largest
difference 0.00001 ns).

Run 67 is ``signoff run --release`` on all four configurations of run 65's
build, which holds the same layouts, beside run 66. Each ran once its configuration's rows of
``runs/signoff.csv`` from run 66 were committed, and ended:

::

    SIGNOFF PASS gcv: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gcv_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gcv_b0: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS gcv_b0_100: 31 passed; not applicable: rebuilt, levels, faults

A first release run of ``gcv_b0``, started before run 66 had renewed B0's
rows, failed the record check on release 2.2's row:

::

    FAIL  record       17 of 18 items passed, 0 s
          fail excepted_endpoints: 9360, recorded as 9364 (within 0.02)

The check failed on the count of endpoints that the exceptions cover,
which differs from release 2.2's row by four, so B0's release runs were
made again after their rows were committed.

4 Timing
========

The removal and recovery checks of ``hresetn`` at 10 ns read as follows in
run 65 (slow corner for recovery, fast for removal).

============================== ============ ============
Endpoint                       Recovery     Removal
============================== ============ ============
transfer state, three flops    +9.139       +0.207
reset synchronizer, two flops  +9.140       +0.207
============================== ============ ============

The timing of both revisions is given in the table below, from run 66's
sign-off runs, before (release 2.2, run 62) and after. B0 equals A0 within
0.001 ns.

========================= ============ ============ ============ ============
Figure (ns)               80 before    80 after     100 before   100 after
========================= ============ ============ ============ ============
setup, func, ss           +2.961       +3.035       +0.461       +0.535
setup, func, ff           +4.715       +4.678       +2.518       +2.522
hold, func and shift, ff  +0.073       +0.090       +0.073       +0.090
hold, func, ss            +0.339       +0.377       +0.339       +0.377
setup, shift, ss          +16.450      +15.251      +16.450      +15.251
========================= ============ ============ ============ ============

The slave change adds no logic, so these figures move only with the new
placement and tree. The tree reads 2.653 to 3.072 ns of insertion (own
check) with a skew of 0.419 ns (sign-off 0.399 ns) and a worst clock slew
of 129.1 ps at the typical corner, against 2.649 to 3.144 ns, 0.495 ns and
124.9 ps. The B0 site check at 10 ns reads 1.936 ns on the grant, 2.893 ns
on the count bit, 2.971 ns on the STATUS read select and 3.270 ns on read
data bit 4, against bars of 1.5 and 2.5 ns, and B0's change script reads
+0.999 ns on the allocator path (release 2.2: +1.733 ns).

6 Power and layout
==================

The workload's power at the typical corner is 91.24 mW at grade 80 and
104.71 mW at grade 100 (release 2.2: 91.13 and 104.56 mW), of which the
clock network takes 21.52 and 26.81 mW (21.32 and 26.54 mW). The routed
utilization is 45.8% (713,891 um2 of cells with taps and 1,804,117 um2 of
macros on 5,502,263 um2). The static IR drop is 0.216% at grade 80 and
0.238% at grade 100 on the worse rail, and the worst grid cut carries 0.328
of its limit. DRC and LVS pass. B0 uses 3 spare cells for the
outstanding limit and 12 for UNCHECKED (``doc/spare_map.rst``), adds,
removes, moves and resizes no cell, reroutes 40 nets and equals A0 in 29
layers through licon by XOR. Its three equivalence jobs end EQUIVALENT. B0's
workload power and timing equal A0's within 0.01 mW and 0.001 ns.

5 Not checked
=============

The SRAM figures rest on typical-only views with 5 mW added for each SRAM,
so every power and IR figure is an estimate. Signal-net current density and
dynamic drop are not judged. Density fill is left to the chip.
