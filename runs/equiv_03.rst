.. ----------------------------------------------------------------------------
.. equiv_03.rst : B0 routed netlist proved equal to the patched RTL
.. ----------------------------------------------------------------------------

==================================================
Run 29: equivalence of B0's routed netlist
==================================================

1 Failure
=========

The project's own equivalence job of B0 compared the routed netlist with the
patched RTL in one step, guided by the stages of B0's synthesis. It gave no
answer in runs 25 and 27 (600 s and 1668 s), and ``equiv_b0`` stood in the
pending list. On a rebuild of commit 994af45, whose flow is that of run 27,
it again ended without an answer after 519 s: no relation between the
registers was found, and 1569 registers of the routed netlist had no
partner. The log lines are quoted in the tool notes' log excerpts.

2 Diagnosis
===========

Each attempt ran with a budget of 600 s on 4 threads, on the same build. The
table below lists them.

=== ========================================= ==================================
No. Job                                       Result
=== ========================================= ==================================
1   RTL to B0 routed, hints of both A0's and  no answer; the checker did not use
    B0's synthesis                            the hints, which named each stage twice
2   B0 synthesized to B0 routed, no hints     no answer (900 s)
3   RTL to B0 routed, gate copies taken as    no answer
    enables
4   A0 RTL to A0 routed, A0 hints             no answer
5   A0 RTL to A0 tree netlist, A0 hints       no answer
6   A0 RTL to A0 placed netlist (CI's job)    equal in 14 s
7   A0 RTL to A0 tree netlist, gate copies    equal in 15 s
    merged
8   A0 RTL to A0 routed, gate copies merged   equal in 14 s
=== ========================================= ==================================

Attempts 4 and 5 show that the fault lies in the clock tree step and not in
the B0 change. The placed netlist has 11,544 stores and the tree netlist
12,542. The flip-flops are the same 11,444 in both, and the difference is
998 copies of the 100 clock gates, which the clock tree script makes for each
leaf cluster of a gate's registers. They match no store of the RTL or of the
synthesized netlist, and the search for a relation between the registers ran
out of time on them. With every copy's loads handed back to its gate
(attempts 7 and 8), the tree and routed netlists were proved in seconds.

3 Fix
=====

``make equiv-b0`` now proves the routed netlist in three jobs, each of which
must pass. ``flow/equiv_netlist.tcl`` writes the routed netlist as before,
and with ``EQUIV_MERGE_GATE_COPIES=1`` also a copy in which every gate copy's
loads move back to its gate. ``scripts/remove_output.py`` takes the scan
outputs off the synthesized netlist, as the reference and the routed netlist
already lose them. The results are given below.

========== ============================== ============================ ======== ========== =========
Job        Golden                         Candidate                    Verdict  Time       Stores
========== ============================== ============================ ======== ========== =========
rtl        patched RTL                    B0 synthesized netlist       equal    14.9 s     11,229 to 11,101
layout     B0 synthesized netlist         merged routed netlist        equal    16.4 s     11,101 to 11,544
copies     merged routed netlist          routed netlist               equal    1.4 s      11,544 to 12,542
========== ============================== ============================ ======== ========== =========

Each job ended with its proof certificate accepted. The last lines of the
three logs are quoted in the tool notes' log excerpts.

The rtl and layout jobs prove that every start of the candidate after reset
acts as some start of the golden. The copies job pairs each register with
its namesake and proves equal behaviour from the first cycle. Together the
three cover the routed netlist against the patched RTL. The assumptions are those of the A0 job (scan enable held at 0,
both resets, glitches unchecked, unknown RTL values free) and, in the copies
job, that a gate copy powers up as its gate does and that a clock gate acts
as the enable of its flip-flops, as the sign-off command's equiv check also
takes it. The whole target took 46 s.

4 Bad inputs
============

Each job was run once on a wrong input. The results are given below.

========== ===================================================== ====================================
Job        Wrong input                                           Result
========== ===================================================== ====================================
rtl        A0 RTL against B0's synthesized netlist               no answer after 590 s
layout     B0's synthesized netlist against A0's merged routed   no answer after 470 s
           netlist
copies     A0's merged routed netlist against B0's routed        not equivalent in 4 s,
           netlist                                               suspects ``spare_218_mux2_1``,
                                                                 ``spare_218_flop0``,
                                                                 ``spare_95_mux2_1``
========== ===================================================== ====================================

All three fail, as they must. The first two fail without a trace, so a real
fault in those steps shows as a missing answer rather than as a named
difference.
