.. ----------------------------------------------------------------------------
.. mutants_01.rst : first mutant runs of the testbench
.. ----------------------------------------------------------------------------

=================================
Run 7: mutants and coverage
=================================

1 Result
========

``signoff run --only coverage,mutants`` on the RTL of commit 0ba96aa and the
testbench of run 6 gave::

    PASS  coverage     3 of 3 items passed
    FAIL  mutants      1 of 2 items passed
          fail all: 80 % (at least 85), 24 of 30 caught (3 others proved equivalent)

The control-logic draw passed. Of the six survivors of the general draw,
two pointed at checks that the testbench did not make, and the bench gained
three checks: every verdict threshold set exactly on its edge for one
passing tile and one step past it (MEAN_DELTA, CORR_RHO2, VAR_FLOOR), a ninth
tile against eight entries waiting for windows, and the reset bypass in test
mode. Each new check was seen to fail once on an inverted expectation. The
run on the improved bench gave::

    PASS  mutants      2 of 2 items passed

2 Survivors
===========

The survivors that remain are listed in the table below, with the reason
that no run sees them.

===== ========================================== ==================================
No.   Mutant                                     Why no run sees it
===== ========================================== ==================================
0     scheduler entry ``busy`` loses its reset   not analysed; the entry-count
                                                 check passes with it
10    slot 10's last-word compare uses slot 8    no run keeps eleven slots busy at
                                                 once
25    one clock gate's test enable stuck at 0    shows only while shifting scan
                                                 chains, which the RTL lacks
32    bit 3 of entry 5's bound slot inverted     needs a look-ahead slot of 8 or
                                                 more bound to entry 5
92    fit start held in the fit stage            not analysed
95    camera 0's expected row not updated        not analysed
103   bank 2's port 0 read strobe stuck low      by reasoning only: the read
                                                 register then also loads after
                                                 writes, whose data no lane uses
104   entry 2 always counted as running          not analysed
===== ========================================== ==================================

Survivors 10 and 32 call for a run in which all twelve slots are in use,
which needs four cameras in raster order against a stalled fabric. That run
has not been written yet.
