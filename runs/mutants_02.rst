.. ----------------------------------------------------------------------------
.. mutants_02.rst : the six mutant survivors, analysed and answered
.. ----------------------------------------------------------------------------

=====================================================
Mutants: the six survivors of the bench
=====================================================

1 Result
========

The mutant check on the RTL of commit 0ba96aa and the testbench of run 14
caught 28 of 30 mutants of the general draw and 16 of 20 of the control
draw, and left survivors 0, 25, 92, 95, 103 and 104::

    PASS  mutants      2 of 2 items passed, 661 s
          all: 93.333 % (at least 85), 28 of 30 caught (3 others proved equivalent)
          control: 80 % (at least 70), 16 of 20 caught (0 others proved equivalent)

The bench gained three checks, which catch survivors 0, 25 and 95. The other
three are equivalent to the design, as argued in section 3. The function
checks on the new bench gave::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  bench        16 of 16 items passed, 161 s
    PASS  coverage     3 of 3 items passed, 172 s
    PASS  mutants      2 of 2 items passed, 532 s
          all: 100 % (at least 85), 30 of 30 caught (3 others proved equivalent)
          control: 85 % (at least 70), 17 of 20 caught (0 others proved equivalent)

The figures before and after are compared in the table below.

=============================== ==================== ====================
Item                            Run 14 bench         New bench
=============================== ==================== ====================
General draw caught             28 of 30 (93.3%)     30 of 30 (100%)
Control draw caught             16 of 20 (80%)       17 of 20 (85%)
Survivors                       0, 25, 92, 95, 103,  92, 103, 104
                                104
Bench runs                      12                   12
=============================== ==================== ====================

2 Survivors caught
==================

The mutant check names the run that caught each mutant. Each mutant was
also applied by hand to a copy of the RTL (the patches
``tests/cases/mut_*.patch``) and the twelve runs were repeated on it in the
simulator of the sign-off command. On each copy exactly the run named below
failed, and the bench check above passed every run on the design.

2.1 Mutant 0: an entry's busy flag without reset
------------------------------------------------

The mutant removes the reset of ``busy[6]`` in the scheduler. Its other flags
still reset, so an entry that is busy when ``rst_n`` is asserted stays busy
afterwards and is never freed, and the block keeps seven entries. A flag
that starts at 1 is cleared at the first clock edges, because the entry's
other flags, unknown at the start, free it. The mutant therefore shows only
when a core reset finds entry 6 busy, and the mid-traffic resets of the
resets run hit while a single entry is busy.

The entry check of ``+test=resets`` now fills the eight entries twice. The
first pass ends with a core reset while all eight tiles wait for windows,
and the second pass must again hold eight tiles without a drop. The mutant
fails it::

    ERROR: CNT_DROPPED with eight tiles waiting for windows, pass 1: 0x030 reads 0x00000001, expected 0x00000000

2.2 Mutant 25: test enable without ``test_mode``
------------------------------------------------

The mutant turns the test enable of the clock gates from
``scan_en | test_mode`` into ``scan_en``. It differs from the design only
with ``test_mode`` high and ``scan_en`` low, which is the capture state of a
scan test, where the gates must be open. With both high, as in the shift
mode, the two give the same test enable, so a run with ``scan_en`` high
cannot tell them apart. Such a run would also break the gate simulation of
the sign-off command, because the routed netlist shifts its chains while
``scan_en`` is high.

The test-mode step of ``+test=resets`` now writes 0x5A5A_C3A4 to the free
address 0x04C with ``test_mode`` high and ``scan_en`` low, returns to
functional mode and reads every gated register of the register file: CTRL,
IRQ_ENABLE, the three thresholds and all 88 camera fields. Each must hold the
pattern under its mask, although its own load enable never rose. The value
leaves the tap disabled and differs from every reset value. The mutant
holds the reset values and fails with 20 errors, the first being::

    ERROR: test mode: CTRL after a write elsewhere: 0x004 reads 0x00000002, expected 0x00000000

2.3 Mutant 95: camera 0's expected row
--------------------------------------

The mutant inverts the condition under which camera 0 takes its expected
row, so the row follows the job that the issue stage holds in every cycle
except camera 0's own decision. It then holds the row of whichever camera
issued last. In every case before, camera 0's expected tile was only ever
checked right after a job of the same row, and the rows agreed.

The new case ``rows`` (generated by ``model/gen_cases.py``, look-ahead off,
one by one) alternates camera 0 on tiles 36 to 41 of row 20 with camera 1 on
tiles 12 to 17 of row 7, after tile (0, 0) of each. It runs in ``+test=basic``
after the basic case. The design evaluates 36 corners. The mutant misses
the left-pair reuse of camera 0 and evaluates 46. The check of CNT_CORNERS
allowed four extra corners for each camera with a possible unsettled
look-ahead, and it is now exact when CTRL.LOOKAHEAD is 0. The mutant fails::

    ERROR: rows: CNT_CORNERS is 46, expected 36

3 Equivalent survivors
======================

The proof step of the mutant check found no answer for the three mutants
below within its minute on the whole block. Each is equivalent to the design
at the ports for every input sequence from reset, for the reasons given.

3.1 Mutant 92: fit test fed outside the fit state
-------------------------------------------------

The mutant sticks ``collect_state == COLLECT_FIT`` at 1 in ``fit_feed``, so
the fit test also takes an x-axis sample in every cycle outside the fit
state, where ``fit_started`` and ``fit_step`` are held at 0. The fit test is
a fixed four-stage pipeline whose data registers load in every cycle, so
only its valid and axis flags differ. An x result loads ``x_fail_*`` and
``x_origin``, which are read only with the y result (``fit_finish``).

The fit state lasts exactly eight cycles, from F to F + 7. In both the design
and the mutant the x axis is fed in cycle F and the y axis in F + 1, so the
x result arrives in F + 4 and the y result in F + 5. The extra x samples of
the mutant enter at F - 1 or earlier, or at F + 8 or later, and arrive by
F + 3 or from F + 12. The x registers therefore hold the job's own x result
when the y result reads them, and no output changes.

3.2 Mutant 103: bank 2's port 0 read register also loads after writes
---------------------------------------------------------------------

The mutant makes the read strobe of bank 2's port 0 ``p0_cs`` instead of
``p0_cs & ~p0_we``, so the read register also loads the macro output in the
cycle after each window write. A gather read in cycle A loads the register at
the end of cycle A + 1, and the crossbar uses it in A + 2. A write in cycle W
loads it at the end of W + 1. Port 0 writes only in cycles without a gather
read, so W is never A, and the register still holds the read's data in A + 2.
In every other cycle the lanes carry invalid blocks, and the correlator adds
only valid products. Only data that no output uses differs, which is the
class that the mutant check sets aside for RAM reads.

3.3 Mutant 104: entry 2 always counted as running
-------------------------------------------------

The mutant drops ``running[2]`` from ``run_finished[2]``, leaving
``(slot_released[2] | release_here[2]) & (entry_released[2] | release_select[2])``.
Each term can rise only during a run of entry 2, because ``release_here``
contains ``running``, the two flags are set only while ``running`` is set,
and the datapath sends one entry release per run. The entry is freed by the run's
second release, which clears ``running`` but leaves both flags set, and its
next allocation clears them, with priority over a free. The extra term is
therefore high only while entry 2 is idle, with ``busy`` and every state
flag already 0 and no capture, job or binding aimed at it. The free then
rewrites zeros, and no output changes.

4 Unchecked
===========

* Survivor 25 is checked with ``scan_en`` low, not high, for the reasons of
  section 2.2, and the bench still ties ``scan_en`` low. No run applies the
  shift state.
* The bench already has the twelve runs that the sign-off command allows, so
  the new checks extend the basic and resets runs rather than add runs. The
  basic run now simulates 306 us instead of 201 us and the resets run 605 us
  instead of 546 us. The twelve runs took 20.7 s together in the bench
  check, 14.6 s of it the full frame.
* The gate simulation of the new checks was not run. In the routed netlist
  ``scan_en`` low keeps the scan flops on their functional data, and the
  clock gate copies share the test enable of their gate, so the test-mode
  step should hold there as well.
* The equivalence arguments of section 3 are by reasoning. Each mutant
  passes all twelve runs, which agrees with them but does not prove them.
