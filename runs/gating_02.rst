.. ----------------------------------------------------------------------------
.. gating_02.rst : proofs of the clock gates and of three mutants, run 63
.. ----------------------------------------------------------------------------

=======================================================
Run 63: proofs of the clock gates and of three mutants
=======================================================

1 Gating proofs
===============

Each unit that release 2.2 puts behind new clock gates is proved
sequentially equivalent to its release 2.1 RTL (``git archive 4b842d6
rtl``) by ``formal/prove_gating.sh``, a Yosys miter proved by ABC
(``scorr -F 8 -C 100000``, then ``dprove``). The proof takes:

* every clock gate as a latch that is transparent while ``clk`` is low and
  captures ``enable | test_enable``, and an AND of ``clk`` and the latch
  (``formal/clock_gate_model.v``), with every register and latch of both
  sides on one global clock (``clk2fflogic``), so that one cycle is two
  steps,
* the test enable tied low on the new side,
* ``rst_n`` low through the first cycle and free afterwards, and every other
  input free in every step,
* registers without a reset that both sides have starting from one shared
  free value, and the gate latches from values of their own,
* a variable select outside its vector reading zero on both sides.

The verdict multiplier's stages and the fit test's stages now hold between
uses where release 2.1 loaded them in every cycle, so the two sides agree
only in the cycles in which they are read. Without help both proofs ran out
of time (the verdict unit after 3,500 s, the corner unit after 600 s). The
pass ``gated_cut`` replaces the named cones on both sides by a free value
that holds while the cone's inputs hold and that is equal on both sides
whenever their inputs are equal. Every behaviour of the real cone is one of
those values, so a proof with cuts holds for the whole unit. The results
are given in the table below.

================= =============================== ===== ============ ========
Unit              Command                         Gates Cut wires    Result
================= =============================== ===== ============ ========
bank writer       ``make gating-proofs``          12    none         PROVED in 1 s
scheduler         ``make gating-proofs``          17    none         PROVED in 8 s
verdict unit      ``make gating-proofs``          7     multiplier   PROVED in 83 s
                                                        tree
register file     ``make gating-proofs``          108   none         PROVED in 86 s
corner unit       ``make gating-proof-corner-     37    six fit test PROVED in 326 s
                  unit``                                cones
================= =============================== ===== ============ ========

The register file already had the gates of its configuration registers in
release 2.1, so its proof gives both sides the same gate model and ties
both test enables low. Its 108 gates are those and the eleven counters'.

``make test-gating-proofs`` runs the same proof on two bad copies, and
passes only when both end in a counterexample:

::

    gating proof gcv_bank_writer: COUNTEREXAMPLE in 2 s, 12 clock gates, wires cut: 0
    gating proof gcv_verdict: COUNTEREXAMPLE in 103 s, 7 clock gates, wires cut: 1

The first bank writer gate misses the load of a slot's final word
(``tests/cases/gating_entry_final_bad.sed``), and the verdict unit's bound
gate misses step 11 (``gating_bound_load_bad.sed``). No bad case has been
seen to fail the corner unit's proof: a copy without the result load of a
corner gate ended undecided at 900 s, and so did a verdict unit without
step 5 of its stage gate. That weakness is listed in the README.

2 Mutant 92
===========

Sign-off mutant 92 feeds the fit test outside the fit state. Release 2.1
proved it equivalent on the ungated corner unit in 38 s. On the gated unit
the direct proof ended undecided after 2,400 s, with the gates as latches,
and again with them as register enables (``formal/gate_enables.py``),
because the mutant now loads the fit test's stages where the design holds
them. It is proved in three steps, each with every input free:

1. the mutant equals the corner unit on release 2.1's RTL
   (``prove_mutant.sh``, PROVED in 44 s),
2. the gated mutant equals the release 2.1 mutant (``prove_gating.sh`` with
   the same change on both sides, PROVED in 343 s),
3. the gated corner unit equals the release 2.1 one (the gating proof
   above).

So the gated mutant equals the gated corner unit. ``make mutant-proofs``
runs all three, in about 12 minutes alone and 21 minutes beside two
sign-off runs, so it runs in ``make signoff`` and not
in CI. Its bad case (``make test-mutant-proofs``) runs the first step on a
release corner unit that writes its cache outside the fit state, and ends
in a counterexample in frame 2 (30 s).

3 Mutants 32 and 5
==================

Mutant 32 of the new draw drops entry 0 from entry 4's dispatch pick. The
dispatch proof (``make dispatch-proof``, ``formal/prove_property.sh``)
adds two assertions to the scheduler (the pick has at most one entry, and
one whenever an entry is eligible) and proves them by PDR with every input
free from the reset state, in 0.6 s. With the mutant the proof gives a
counterexample in frame 5 (``make test-dispatch-proof``). The clock gates
are passed through in this proof, which is sound because no assertion
reads a gated register.

Mutant 5, the lens start counted in every cycle without one, was not
attempted. Its effect needs four corners waiting in the result queue, and
a proof of it needs a model of the lens model's latency.

4 Not run
=========

The gates in B0's RTL were not proved on their own: B0's patch changes
only the fetch unit and the register file's STATUS logic, and B0's routed
netlist is proved equal to that RTL by the three equivalence jobs. Mutants
100 and 101 (release 2.1's 103 and 104) were not proved. The whole
``make gating-proofs`` took 5 min and ``make test-gating-proofs`` 3.3 min
beside two sign-off runs.
