.. ----------------------------------------------------------------------------
.. release_05.rst : release 2.1, runs 56 and 58
.. ----------------------------------------------------------------------------

=======================================================
Runs 56 and 58: release 2.1 of A0 and B0, both grades
=======================================================

1 Runs
======

Release 2.1 keeps the RTL freeze and the layouts of release 2.0 and changes
the testbench and the project's own checks (runs 54, 55 and 57,
``bench_03.rst`` and ``mutants_03.rst``). No new check found a design fault.

Run 56 is ``make signoff SIGNOFF_RECORD=--record`` from a fresh clone of
commit 9ad727b with an empty build folder. It rebuilt A0 from synthesis to
GDS, ran the sign-off command on ``gcv`` and ``gcv_100`` and the project's
checks, made B0 from A0's routed database, synthesized the patched RTL and
proved the routed B0 netlist equal to it, ran the sign-off command on
``gcv_b0`` and ``gcv_b0_100`` and the checks on B0, and wrote the hand-off
views. Its final DEFs equal those of runs 50 and 52 byte for byte (SHA-256
9976c0c93597918f... for A0, aa1ba2ebab398673... for B0), and
``runs/signoff.csv`` came out unchanged, so every layout figure of release
2.0 stands. The run was held for 18 minutes after its own checks of A0, so
that B0's sign-off runs would not make a third sign-off run beside two
release runs.Its last line reads::

    signoff: 39 passed, 0 failed

It took 2 h 31 min, the hold included. Every own check passed, and each
bad case failed as it should. The picture of run 50 (``final_03.png``)
shows this layout.

Run 58 is ``signoff run --release`` on all four configurations of run 56's
build, from a clean clone at the release commit 4b842d6, each with its own
output folder, never more than two sign-off runs at once. The commits
between 9ad727b and 4b842d6 add the mutant proofs and change documents and
records, so the testbench, RTL, patches and flow are the same. ``make
mutant-proofs test-mutant-proofs`` was run at 4b842d6 as well, since run
56's list of steps did not yet hold it (mutant 92 PROVED, the bad case's
counterexample found).

2 Verdicts
==========

The verdict lines are given below.

::

    run 56   SIGNOFF PASS gcv: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    run 56   SIGNOFF PASS gcv_100: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    run 56   SIGNOFF PASS gcv_b0: 30 passed; not applicable: rebuilt, levels, faults, record
    run 56   SIGNOFF PASS gcv_b0_100: 30 passed; not applicable: rebuilt, levels, faults, record
    run 58   SIGNOFF PASS gcv: 30 passed; not applicable: frozen, rebuilt, levels, faults
    run 58   SIGNOFF PASS gcv_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
    run 58   SIGNOFF PASS gcv_b0: 31 passed; not applicable: rebuilt, levels, faults
    run 58   SIGNOFF PASS gcv_b0_100: 31 passed; not applicable: rebuilt, levels, faults

Both revisions pass at both grades, at sign-off and at release.

The items that were open at 100 MHz in release 2.0 read as follows in the
release runs of run 58::

    gcv_100     PASS  bench        16 of 16 items passed, 67 s
                PASS  coverage     3 of 3 items passed, 228 s
                PASS  mutants      2 of 2 items passed, 436 s
                PASS  gatesim      24 of 24 items passed, 549 s
    gcv_b0_100  PASS  bench        16 of 16 items passed, 78 s
                PASS  coverage     3 of 3 items passed, 326 s
                PASS  mutants      2 of 2 items passed, 475 s
                PASS  gatesim      24 of 24 items passed, 654 s

3 Figures
=========

The figures below moved since release 2.0 (run 52). Every other figure is
run 52's, because the layouts and the workload's activity are the same.

=============================== ======================== ========================
Figure                          Release 2.0 (run 52)     Release 2.1 (runs 55, 56)
=============================== ======================== ========================
Sign-off at 100 MHz, A0 and B0  OPEN, release FAIL       PASS, release PASS
Coverage at 100 MHz, A0         not judged               99.51% lines, 99.56%
                                                         branches
Coverage at 100 MHz, B0         not judged               99.51%, 99.56%
Mutants at 100 MHz, A0 and B0   not judged               30 of 30, 17 of 20
Control survivors               92, 103, 104 (argued)    92 (proved), 103, 104
Power at ss, 80 / 100 MHz       not measured             94.36 / 108.61 mW
=============================== ======================== ========================

At 80 MHz coverage and mutants read the same as in release 2.0 on both
revisions (99.51% and 99.56%, 30 of 30 and 17 of 20). The sign-off command
still counts mutant 92 as a survivor, because its own proof step has no
answer within its minute on the whole block, while the project's proof on
the corner unit ends PROVED in about 40 s.

4 Unchecked
===========

* Mutants 103 and 104 are not proved (``mutants_03.rst``).
* The AHB reset run shows one outcome at each grade for the transfers taken
  after both resets, so a slave that applies a refused write is caught at
  80 MHz and in sweep 2, and a core that drops an accepted write at 100 MHz
  alone (``bench_03.rst``).
* The slow-corner power takes the SRAMs' typical figure, since their views
  are typical only.
