.. ----------------------------------------------------------------------------
.. bench_04.rst : look-ahead at column 79, runs 68 and 69
.. ----------------------------------------------------------------------------

=================================================
Runs 68 and 69: the look-ahead at column 79
=================================================

1 Cause
=======

A corner unit whose look-ahead trigger tests ``lookahead_tile_y != 6'd49``
in place of ``== 6'd49`` starts a look-ahead after tile (79, 49) and none
after any other tile (79, y). It passed all twelve runs of release 2.3's
testbench. The frame run was the only run that reached column 79 with tiles
retired one by one, and the frame case configures CTRL with LOOKAHEAD off,
so its check that tile (79, 49) starts no look-ahead could not fail. No
run required a look-ahead from the end of a row to the next row
(specification, section 5.2). On that corner unit the frame run printed
(run 68, 12.5 ns)::

    case frame: 0 dropped, look-ahead 0 used and 0 wasted
    case frame: 4131 corners, 4131 in tap order
    BENCH PASS

The latency, unchecked and workload runs passed on it as well.

2 Fix
=====

The frame run now writes CTRL with ENABLE and LOOKAHEAD set after the
case's configuration and before its stream. Every expected result and total
of the case still holds, because a look-ahead job obtains the corners and
applies the fit test exactly as a header job would. The testbench counts
the look-aheads that section 5.2 requires from the stream: a checked tile in
raster order that is retired before its successor is sent, except tile
(79, 49). Tiles sent back to back get none, because the next header is
accepted before their lane run. The run then requires CNT_LOOKAHEAD_USED to
equal that count (80, one of them after tile (79, 48), which the testbench
lets retire before the one-by-one row 49), CNT_LOOKAHEAD_WASTED to stay at
0, CNT_CORNERS to equal the total of 4131, and one read request for each
checked tile. It fails if LOOKAHEAD is off, if no row end is due a
look-ahead, or if the stream does not end on a checked tile (79, 49).

``make test-lookahead`` applies two one-line copies of the corner unit and
sees the frame run fail on each. It runs in CI and in ``make signoff``.

======================= ================================ ====================================================
Bad case                Trigger term                     Failing lines (run 68)
======================= ================================ ====================================================
``lookahead_frame_end`` ``~((x == 79) & (y != 49))``     ``frame: CNT_CORNERS is 4133, expected 4131``,
                                                         ``frame: 4001 read requests for 4000 checked
                                                         tiles, expected one each``, ``frame:
                                                         CNT_LOOKAHEAD_USED is 79, expected 80 (1 at row
                                                         ends)``
``lookahead_row_end``   ``~(x == 79)``                   ``frame: CNT_LOOKAHEAD_USED is 79, expected 80
                                                         (1 at row ends)``
======================= ================================ ====================================================

The look-ahead after tile (79, 49) names tile (0, 50), outside the grid. On
the release's frame model its window passes the fit test, so it costs a
read request as well as two corners.

3 Runs
======

Run 68 is the working copy's trial. Its first form regenerated the frame
case with look-ahead in its configuration and a second one-by-one row end
at (79, 24). The bench and both bad cases behaved, but the sign-off
command's lock check failed, since the case files are held fixed::

    FAIL  lock         2 of 3 items passed, 2 s
          fail files: 4 of 59 locked files are missing or changed: tests/cases/frame.cfg.hex, tests/cases/frame.expect.hex, tests/cases/frame.tiles.hex, tests/cases/frame.totals.hex

The case files and the generator were restored, and the frame run now sets
LOOKAHEAD itself, as above. ``signoff run --only lock,design,bench`` then
passed. ``.ci/run`` on a clean clone of commit 8ac8a8d with an empty home
folder ended ``ci: 20 passed, 0 failed`` after 25 minutes, with
``SIGNOFF PARTIAL`` and every run check passed in the function checks of A0
and B0 (lock, design, bench, coverage and mutants).

Run 69 is ``make signoff`` from a fresh clone of commit 8ac8a8d with an
empty build folder. The RTL, the constraints and the flow are those of
release 2.3, and its A0 and B0 DEFs equal release 2.3's byte for byte, so
the layout is the one drawn in ``runs/final_05.png`` from run 66.

It took 3 h 23 min, the first 25 minutes beside the CI run above, and
ended with 52 of its 52 steps passed (``signoff: 52 passed, 0 failed``),
``test-lookahead`` among them. The sign-off runs ended::

    SIGNOFF PASS gcv: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gcv_100: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS gcv_b0: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS gcv_b0_100: 31 passed; not applicable: rebuilt, levels, faults

The record check passed in each against the rows of release 2.3. The frame
run's log in the grade 80 run::

    case frame: 0 dropped, look-ahead 80 used and 0 wasted
    case frame: 4131 corners, 4131 in tap order
    frame: 80 look-aheads due, 1 of them at row ends

The table below compares run 69 with run 66, release 2.3's sign-off run.

=============================== =================== ===================
Figure                          Run 66              Run 69
=============================== =================== ===================
Bench checks, grade 80          16 of 16            16 of 16
Twelve runs in the simulator    32 s                25 s
Frame run                       look-ahead off      80 used, 0 wasted
Lines, branches (A0)            99.52%, 99.55%      99.52%, 99.55%
Mutants, A0                     28 of 30, 17 of 20  28 of 30, 17 of 20
Mutants, B0                     29 of 30, 17 of 20  29 of 30, 17 of 20
Setup at 12.5 and 10 ns         +3.035, +0.535 ns   +3.035, +0.535 ns
Hold at ff                      +0.090 ns           +0.090 ns
Workload power, A0              91.24, 104.71 mW    91.24, 104.71 mW
Steps of ``make signoff``       51 of 51            52 of 52
=============================== =================== ===================

The survivors are unchanged (5, 29, 92, 100 and 101 on A0, the same less 5
on B0). Run 66 shared the machine with more runs than run 69 did, which may
account for the shorter time of the twelve runs.

4 Not changed
=============

Neither the RTL nor the layouts change, so release 2.3 (7fd575d) stands and
``runs/signoff.csv`` is not renewed: the frame run prints no figure. The
frame case files keep look-ahead off in their configuration, and only the
frame run turns it on. The frame run's count rests on the testbench's wait
for each one-by-one tile to retire, which ends the look-ahead job before the
next header. A header that meets a queued look-ahead job is not aimed at by
any run (verification plan, section 4).
