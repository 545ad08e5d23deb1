.. ----------------------------------------------------------------------------
.. step_01.rst : tiles unchecked for STEP alone
.. ----------------------------------------------------------------------------

=====================================================
Tiles unchecked for STEP alone
=====================================================

1 Cause
=======

No test tile was unchecked for STEP, because no physical camera model was
found that gives one, so CNT_UNCHECKED_STEP stayed 0 in every bench run and
the STEP logic went untested. The fit test (specification, section 3.3)
takes the four corners of a tile on each axis. For an affine tile the STEP
spread Si + Sj is about 16/15 of the spread of the four extreme samples, and
SIZE passes only while that spread is at most 367/16 pixel. A tile that
passes SIZE and fails STEP therefore needs a ratio of STEP spread to sample
spread of at least 496/367 = 1.35 on one axis. The ratio does not depend on
FX or FY, which scale an axis, so the search looks for the shape and then
sets the scale.

2 Search
========

``model/step_search.py`` draws camera registers from five families and
evaluates tile (0, 0) with the reference model. For each draw it computes
the corners at a probe focal length (65535, else 4096 or 256 if a corner
saturates), takes the axis with the larger ratio, scales FX and FY so that
this axis aims at a STEP spread of 512 and a sample spread of 352 (the other
axis at 176, or the same factor for square pixels), moves CX and CY so that
the footprint lies in the middle of a 1280 x 800 frame, and applies
``fit_test`` of the model to the final registers. The settings are given in
the table below.

=============== =============================================================
Setting         Value
=============== =============================================================
Seed            13 (family n uses 1300 + n)
Draws           3000 per family (committed run, 15 s), 50,000 with
                ``--long`` (run once, 240 s, one core)
Tile            (0, 0), so that the tile that fails loads the model
physical        rotation of any yaw, pitch and roll, FO 100 to 1200 pixels,
                K1 to K4 within 50% of -0.02, 0.003, -0.0005, 0.00003,
                square pixels, every corner within 1.75 rad of the axis
behind          as physical, with rays up to pi from the axis
strong k        rotation, FO 100 to 1200 pixels, each K of either sign and
                a magnitude from 2^-14 to 8, FX and FY scaled apart
free rotation   every R entry of any 16-bit value, FO 0 to 1200 pixels,
                strong K
null ray        free R, FO 0 to 4 pixels, output principal point within 8
                pixels of tile (0, 0), strong K
=============== =============================================================

The long run gave the counts in the table below. The best ratio is the
largest ratio of STEP spread to sample spread on one axis over the draws.

=============== ======= ======= ======= ===== ====== ===== ==========
Family          Draws   Skipped SIZE    EDGE  STEP   Fits  Best ratio
=============== ======= ======= ======= ===== ====== ===== ==========
physical        50,000  12,659  37,317  24    0      0     1.286
behind          50,000  13,092  36,837  65    6      0     2.172
strong k        50,000  8,080   39,317  2,407 196    0     2.209
free rotation   50,000  12,184  34,377  3,032 399    8     2.311
null ray        50,000  436     7,029   1     39,561 2,973 2.405
=============== ======= ======= ======= ===== ====== ===== ==========

The committed run finds the same kinds, with best ratios of 1.222 and 1.588
for physical and behind and 0, 0, 15, 23 and 2396 STEP tiles::

    physical          3000     766    2233       1       0       0      1.222
    null ray          3000      13     435       0    2396     156      2.405
    STEP_TILES 2434

No physical draw reached 1.35. The behind family fails STEP only where rays
lie 172 to 180 degrees from the axis, near the back pole of the fisheye
model, which maps the directions around it onto a circle, and then with a
source focal length of 6 to 16 pixels (FX = FY from 96 to 255). The three
models of the case fail STEP for other reasons, seen in the double-precision
angles of their corners:

* strong k: rays 92 to 93 degrees from the axis give theta_d of 124 to 134
  rad, which the 24-bit limit of section 3.1 clamps at 128 rad on two
  corners and not on the others,
* free rotation: rays 172 to 175 degrees from the axis, near the back pole,
  with azimuths from -102 to -50 degrees,
* null ray: the rotated ray passes near zero inside the tile, so the
  azimuths of the corners (50, 153, 36 and -111 degrees) go round the axis.

3 Case
======

The best hit of strong k, free rotation and null ray, by the smaller of the
STEP margin and the SIZE room, became cameras 0 to 2 of the new case
``step``, and camera 3 keeps the right camera model. The case holds the
three STEP tiles at tile (0, 0) and three passing tiles of camera 3, all one
by one, and its totals read 3 checked, 0 SIZE, 0 EDGE, 3 STEP and 22
corners::

    step            6 tiles  checked    3  ...  size 0  edge  0  step 3  corners 22

The register values are written into ``model/gen_cases.py``, which checks
that each tile retires for STEP as it regenerates the case. The other cases
are regenerated unchanged.

4 Bench
=======

The bench compares every counter with the totals file after each case,
including CNT_UNCHECKED_SIZE, CNT_UNCHECKED_EDGE and CNT_UNCHECKED_STEP, and
compares LAST_TILE with the expected outcome after each tile checked one by
one. The sign-off command allows twelve bench runs, and the bench has
twelve, so a run ``+test=step +seed=13`` fails the design check::

    FAIL  design       13 of 14 items passed
            fail bench/runs: 13 runs (at most 12)
    FAIL  bench        16 of 17 items passed
            fail run/test=step,seed=13: BENCH FAIL 1 errors, first: unknown test step

The case therefore belongs in an existing run. A scratch copy of the bench
that adds ``core_reset(60.0); run_case("step");`` at the end of the
``unchecked`` run passed on the frozen RTL::

    case step: 6 tiles
    case step: 0 dropped, look-ahead 0 used and 0 wasted
    case step: 22 corners, 22 in tap order
    BENCH PASS

The same copy failed on two bad inputs. With the STEP total raised to 4
(``tests/cases/step_bad.sed``)::

    ERROR 343118.3 ns: step: CNT_UNCHECKED_STEP total 4 disagrees with the expected outcomes (3)
    ERROR 345098.3 ns: step: CNT_UNCHECKED_STEP is 3, expected 4

With the first STEP record changed to EDGE and the totals moved with it::

    ERROR 313698.3 ns: step tile 0 (0, 0) of camera 0: LAST_TILE 0x80600000, expected 0x80500000
    ERROR 344898.3 ns: step: CNT_UNCHECKED_EDGE is 0, expected 1
    ERROR 345098.3 ns: step: CNT_UNCHECKED_STEP is 3, expected 2

5 Unchecked
===========

The bench plays ``step`` in its ``unchecked`` run, after ``edges``. The
function checks passed with it (``lock``, ``design``, ``bench``,
``coverage`` and ``mutants``, on A0 and on B0, with the bench change of the
integration). The search samples register values
and proves nothing about the physical ones. A bound over every rotation,
focal length and polynomial was not derived, and the best physical ratio of
1.29 leaves a margin of only 0.06 to 1.35. The RTL was compared with the
model on three STEP tiles, not on a wider sweep of such register values.
