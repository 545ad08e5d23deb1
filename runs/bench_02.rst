.. ----------------------------------------------------------------------------
.. bench_02.rst : twelve slots in use, and the mutants again
.. ----------------------------------------------------------------------------

=====================================================
Run 14: all twelve slots in use
=====================================================

1 Cause
=======

Mutants 10 and 32 of run 7 survived because no run kept every window slot in
use. Run 7 proposed four cameras in raster order against a stalled fabric.
That cannot give twelve: by the look-ahead rules of the specification
(section 5.2), a camera's look-ahead record exists only after its newest
tile has run, so when the fourth record is made all eight entries already
wait and the next tile is dropped. Strict raster order without drops tops
out at eleven slots.

2 Run
=====

``+test=slots +seed=12`` takes the first 52 tiles of the workload case, four
cameras in raster order, and holds back the beats of chosen tags at the
fabric model while it still takes requests and returns credits. Four
abandoned tiles (cut short by the next header) leave slots that wait for
their last beats, and the run grants slot 10 after the last word of slot 8.
It checks the request count and tag at every step, STATUS showing 11 and
then 12 outstanding with 4 credits, the release of each slot, eight tiles
waiting in the eight entries, and the counters against the reference model.
It prints ``FIGURE outstanding_slots 12`` and fails unless STATUS and the
fabric both show twelve.

The run takes 0.4 s. On copies of the RTL with each mutation applied by hand
it failed on all 30 seeds tried (mutant 10: "STATUS shows 2 outstanding,
expected 1"; mutant 32: fourteen errors, among them a missed look-ahead).
Three of its checks that no mutant reached were each seen to fail on a
scratch bench with a wrong expectation.

3 Mutants
=========

The sign-off run of run 12 drew the mutants again::

    PASS  mutants      2 of 2 items passed

Survivors 10 and 32 are gone. Survivors 0 (the scheduler's ``busy`` never
reset), 25 (one clock gate's test enable stuck at 0, which shows only while
shifting), 92, 95, 103 and 104 remain, as in run 7. Survivor 25 changes the test enable only where scan
enable is low and test mode high, a state that neither the bench nor the
scan shift simulation (both controls high) applies.
