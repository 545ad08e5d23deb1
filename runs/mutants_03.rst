.. ----------------------------------------------------------------------------
.. mutants_03.rst : proofs for the three control survivors
.. ----------------------------------------------------------------------------

=======================================================
Mutants: proofs for survivors 92, 103 and 104 (run 57)
=======================================================

1 Result
========

Survivors 92, 103 and 104 of the control draw passed every bench run on both
revisions, and their equivalence to the design rested on the reasoning of
section 3 of the record "Mutants: the six survivors of the bench". Mutant 92
is now proved equivalent to the design by a sequential proof on the corner
unit with every input free. Mutant 104 could not be proved and stays listed.
Mutant 103 was not attempted and stays listed. No bench check was added,
because none of the three is expected to change an output. The table below
gives the state of each survivor before and after.

===== ========================================= ============== ==========================
No.   Mutant                                    Before         After
===== ========================================= ============== ==========================
92    fit test fed outside the fit state        argued         proved (corner unit, 38 s)
103   bank 2's port 0 read register loads after argued         still listed, not attempted
      writes
104   entry 2 always counted as running         argued         still listed, undecided
===== ========================================= ============== ==========================

2 Proof method
==============

Each proof compares a module with its mutant. The mutant is made by a sed
script in ``tests/cases`` from the module's source, and
``formal/prove_mutant.sh`` builds a miter of the two with Yosys
(``formal/miter.ys``) and hands it to ABC as AIGER. The miter asserts that
every output of the two halves is equal in every cycle.

The start state is set as follows:

* ``rst_n`` is low in the first cycle and free afterwards, so a reset at any
  later time is covered. The asynchronous resets are turned into their
  synchronous model by ``async2sync`` after the start state is set.
* A register without a reset starts at a free value that is the same in
  both halves (the Yosys pass ``formal/shared_init.py``). The halves are
  paired by register name, and the pass stops on any register that it
  cannot pair, or on a memory or latch.
* An x bit of a variable part-select with an index out of range becomes a
  free input, separate in each half. This can only make the proof harder.

ABC first runs signal correspondence with 8-step induction (``scorr -F
8``), which merges every register pair that the mutation leaves equal, and
then ``dprove`` on what is left, whose last step is property directed
reachability. Each proof has a wall-clock budget, 300 s by default
(``FORMAL_SECONDS``). A proof that has no answer within it reports
UNDECIDED and fails its target. The result is read from ABC's
``print_status`` line: status 1 is a proof, status 0 a counterexample.

3 Mutant 92: fit test fed outside the fit state
===============================================

The mutant (``tests/cases/mut_92_fit_feed.sed``) changes the corner unit
as follows::

    613c613
    <     assign fit_feed = (collect_state == COLLECT_FIT) & ~fit_started;
    ---
    >     assign fit_feed = 1'b1 & ~fit_started;

The proof runs on ``gcv_corner_unit`` with its fit test, every input free::

    make mutant-proofs

    miter                         : i/o = 1701/    1  lat = 2570  and =  42316  lev = 43
    miter                         : i/o = 1701/    1  lat =    0  and =      0  lev =  0
    UNSATISFIABLE  Time =     0.01 sec
    Status = 1  Frames = -1   Cex is not defined.
    mutant proof build/formal/mutant_92: PROVED

The induction removed all 2570 registers of the two halves, and the output
of the miter became constant. The proof took 38 s. Induction over one or
four steps left about 2350 registers, because the fit test's x-axis result
registers (``x_fail_size``, ``x_fail_edge``, ``x_fail_step``, ``x_origin``)
differ between the halves and agree again only by the time the y result
reads them. The result agrees with section 3.1 of the record "Mutants: the
six survivors of the bench". The proof covers every power-up value of the
fit test's pipeline, which has no reset.

The bad case (``tests/cases/mut_92_write_bad.sed``) puts the same stuck-at-1
on the next line, in ``write_enable``, so the cache write port fires outside
the fit state. The same proof must find its counterexample::

    make test-mutant-proofs

    Output 0 of miter "miter" was asserted in frame 2. Time =     0.00 sec
    Networks are not equivalent.
    Status = 0  Frames = -1   CEX: Po =   0  Frame =   2  FF = 1015  PI = 1701  Bit =    6118  1s =       2 ( 0.04 %)
    mutant proof build/formal/write_bad: COUNTEREXAMPLE
    mutant proof found the bad case's counterexample, as it should

A budget of 20 s (``make mutant-proofs FORMAL_SECONDS=20``) ends the proof
of mutant 92 as ``UNDECIDED, no answer in 20 s``, and the target fails.

4 Mutant 104: entry 2 always counted as running
===============================================

The mutant (``tests/cases/mut_104_run_finished.sed``) changes the scheduler
for entry 2 only::

    334c334
    <             assign run_finished[entry] = running[entry]
    ---
    >             assign run_finished[entry] = (running[entry] | (entry == 2))

The scheduler alone is not equivalent to this mutant. With its inputs free,
an event can name entry 2 after the entry has been freed by a finished run,
for example a capture that sets ``captured[2]``. The mutant frees the entry
again in that state and clears the flag, and the design keeps it. The
reasoning of section 3.3 of the earlier record relies on the capture, the
corner unit and the fetch unit never naming an idle entry, which is a
property of the whole control block. The proof with free inputs
(``formal/prove_mutant.sh`` with the environment "none") ended in 0.25 s with a
counterexample in frame 3. It went away with the out-of-range x bits tied to
0, and under the slot assumption below, so it comes from a slot number of 12
or more, whose bit of ``slot_complete`` is a separate free input in each half.
It says nothing about the design. With the slot assumption alone, no
counterexample of the kind described above was found in 300 s either.

``formal/scheduler_idle_entry.sed`` adds the following assumptions to both
halves: no capture, abandon, job or binding names entry 2 while it is not
busy, and every slot number is below 12. With them the proof has no
answer::

    make mutant-104-environment

    miter                         : i/o = 1813/    1  lat = 3342  and =  30578  lev = 33
    miter                         : i/o = 1813/    1  lat = 1994  and =  22854  lev = 33
    Reached timeout (240 seconds) in frame 3.
    Networks are UNDECIDED.   Time =   253.43 sec
    Status = -1  Frames = -1   Cex is not defined.
    mutant proof build/formal/mutant_104: UNDECIDED

A run with a budget of 420 s also ended undecided, in frame 4 of property
directed reachability. The induction leaves 1994 registers, because the
invariant that is needed (an idle entry 2 has every state flag low) is not
an equivalence between the halves, and property directed reachability did
not find it. Even a pass would not prove the mutant in full, because the
assumptions are not proven about the units that drive the scheduler. Mutant
104 therefore stays listed.

5 Mutant 103: bank 2's port 0 read register
===========================================

The mutant changes the wrapper ``gcv_sram_512x32`` in ``u_win_bank2`` alone.
At the wrapper's own pins it is not equivalent, because ``p0_rdata`` loads
the macro output after each write. The argument of section 3.2 of the
earlier record needs the gather unit's use of the read data, the four lanes,
the correlator and the bank writer's rule that port 0 never writes in a
gather read cycle, with the macro replaced by a model of its read data. A proof over that
much of the datapath was not attempted, so mutant 103 stays listed.

6 Unchecked
===========

* The proof of mutant 92 treats the asynchronous reset through
  ``async2sync``, which samples ``rst_n`` once a cycle. A reset pulse that
  starts and ends between two clock edges is not modelled.
* The bad case of the proof machinery is shallow, with a counterexample two
  cycles long. A deeper bad case (the fit test fed only after its start
  flag) was not found by bounded model checking, which reached 15 cycles in
  10 minutes, short of the about 20 that a job needs to reach the fit
  state. The fit test's multipliers stay apart in the two halves there.
* The counterexamples were not replayed in a simulator.
* ``make mutant-proofs`` covers mutant 92 only. The mutant check of the
  sign-off command is unchanged, and still counts 92 among the survivors
  unless its own proof step finds the answer.
