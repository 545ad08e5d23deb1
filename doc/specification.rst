=======================================
GCV geometric-correction verifier
=======================================

1 Design
========

The geometric-correction verifier (GCV) monitors the dewarp engine of a
four-camera surround-view ISP. It captures every 16x16 luma tile that the
engine emits, evaluates the camera's fisheye model at the tile corners,
fetches the source window that the tile must have been resampled from,
resamples that window bilinearly and correlates the result with the
captured tile. A tile whose correlation or mean difference misses its
threshold sets a sticky fault and can raise ``irq``.

The block is one flat level, ``gcv``, in sky130hd at 80 MHz. It contains four
resampling lanes, twelve window slots, eight tile entries and four camera
models, and uses seven SRAM macros. The ports and registers are specified in
the GCV interface description, and the integration requirements in the GCV
integration notes.

The output frame of each camera is 1280 x 800 pixels, or 80 x 50 tiles. A tile
at (x, y) covers output pixels 16x to 16x + 15 and 16y to 16y + 15. Its four
corners are the output points (16x, 16y), (16x + 16, 16y), (16x, 16y + 16)
and (16x + 16, 16y + 16), so a camera has 81 x 51 corners.

1.1 Data flow
-------------

The units of the block are listed in the table below.

============== ===========================================================
Unit           Function
============== ===========================================================
tap_capture    header decode, 2x2 quad assembly, tile-buffer writes,
               tile entries
lens_model     fisheye model at one corner
corner_unit    corner order and cache, look-ahead, window fit test
fetch          slot allocator, credits, tag table, response writes
scheduler      pairs complete windows with captured tiles, starts lane
               runs, retires tiles
gather         block addresses, eight bank reads, write queues, crossbar
lane (x4)      sample coordinate, tap select, bilinear interpolation
correlator     carry-save accumulation of the five tile sums
verdict        mean-difference and correlation tests
regs           configuration, status, counters, camera models
ahb_slave      AHB-Lite slave and the handshake to the core clock
============== ===========================================================

A tile passes through the block as follows.

1. The tap delivers the tile as 128 beats, with the header on the first. The
   header takes the lowest free tile entry and is queued for the corner unit.
2. The corner unit obtains the four corners of the tile, from the lens model,
   its corner cache or a look-ahead, and applies the fit test.
3. A tile that fits requests its source window. The fetch unit allocates a
   slot, sends the request on the read link and writes the returned beats
   into the four window banks.
4. Once the tile is captured and its window is complete, the scheduler starts
   a lane run. The four lanes resample one 2x2 output block per cycle, so a
   run takes 64 cycles.
5. The correlator accumulates the five sums, and the verdict unit applies the
   two tests and retires the tile.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The block has two clocks. HCLK is asynchronous to ``clk``. All register state
is in the ``clk`` domain except the AHB-Lite slave, which passes each access to
the core over a four-phase handshake and inserts wait states meanwhile.

The clocks are listed in the table below.

========= ========= ===================== =============== ===========================
Clock     Port      Mode ``func``         Mode ``shift``  Domain
========= ========= ===================== =============== ===========================
``clk``   ``clk``   12.5 ns or 10 ns      40 ns           everything but the slave
``hclk``  ``hclk``  20 ns                 40 ns           AHB-Lite slave
========= ========= ===================== =============== ===========================

One die per revision is signed off at two grades. Grade 80 runs the core
clock at 80 MHz, which gives 833 cycles per output line (four cameras of 800
lines at 30 frames per second). Grade 100 runs it at 100 MHz, two pixels a
clock at 200 Mpixel/s, for a faster camera set in the same chip slot. Every
cycle figure, port budget in nanoseconds, the insertion window, the skew and
the shift clock are the same at both grades. The crossings between ``hclk``
and ``clk`` are bounded by one core period.

2.2 Resets
----------

``rst_n`` resets the core domain and ``hresetn`` the AHB-Lite slave. Each is
asserted asynchronously. ``rst_n`` is released through a two-flop synchronizer.
``hresetn`` is released just after a rising ``hclk`` edge, as AHB-Lite defines
it, so the slave's transfer state leaves reset at the next edge and takes an
address phase on any edge after ``hresetn`` rises. The rest of the slave is
released through a two-flop synchronizer. In ``test_mode`` the synchronizers
are bypassed.

The effect of each reset alone is given in the table below.

=============== ============================================================
Reset           Effect
=============== ============================================================
``rst_n``       Clears every core register: tile entries, slots (all
                FREE), the credit counter (to ``RD_CREDITS``), the
                outstanding count, the corner unit, the configuration and
                camera models (staging and shadow), STATUS, the counters
                and ``irq``. While it is asserted and until the core has
                left reset, the tap is ignored, no request is issued,
                responses are dropped and every AHB transfer ends in
                ERROR. A transfer pending in the handshake when the core
                enters reset ends in ERROR. SRAM contents are not cleared,
                because no word is read before it is written.
``hresetn``     Clears the AHB-Lite slave. A transfer in progress is
                abandoned. An access that the core has already taken
                completes in the core. The core state is unchanged. A
                transfer whose address phase is on any ``hclk`` edge after
                the release is served as an ordinary one.
=============== ============================================================

The minimum length of each reset is three cycles of the slower clock, 60 ns,
for ``rst_n`` and for ``hresetn``. The fabric's end of the read link is reset
by ``rst_n`` as well, so 60 ns must also satisfy the fabric. Both resets may be
asserted together, in any order and at any time.

The handshake tolerates a reset of either side at any point.

* The request and acknowledge levels reset to 0. The slave starts a transfer
  only after it has seen the acknowledge low.
* The slave's synchronized copy of the acknowledge resets to 1, so after
  ``hresetn`` the slave waits until it sees the real level.
* The core's synchronized copy of the request resets to 1, and the core
  serves no request after ``rst_n`` until it has seen the request low. A
  request that was pending across a core reset is therefore never served.
* The core drives a level ``core_ready`` that is 0 in reset and until the
  core has seen the request low. The slave answers ERROR to a transfer that
  finds ``core_ready`` low, and its synchronized copy resets to 1, so that a
  core in reset is seen as not ready within three HCLK cycles.

The time until the core is ready counts in core cycles. By the structure of
the RTL, ``core_ready`` rises at the fifth ``clk`` edge after ``rst_n``
rises: two edges in the reset synchronizer, two in the request synchronizer
and one to load ``core_ready``. That is 40 to 50 ns after the release at
grade 100 and 50 to 62.5 ns at grade 80, and the slave sees it two HCLK
edges later. When both resets end together, a transfer that the slave takes
in the first HCLK cycles after ``hresetn`` may therefore end in ERROR with no
effect, or find the core ready and complete as an ordinary one. The order is
free at both grades. The interface document (section 4) names the signal and
the edge that decide it and the outcome that the testbench found at each
grade.

2.3 Modes
---------

The modes are ``func`` and ``shift``. In ``shift`` both ``scan_en`` and
``test_mode`` are 1 and both clocks run at 25 MHz. Scan is full, with eight
chains of one clock each: chain 0 on ``hclk`` and chains 1 to 7 on ``clk``, so
no lockup latches are needed. The chains are stitched after placement, and
the RTL ties ``scan_out`` low.

Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind the wrapper
``gcv_clock_gate``, with the test enable driven from ``scan_en | test_mode``.
The gated groups are the lanes, gather and correlator accumulators, the lens
model, the capture stash, the configuration registers and the quiet
register groups of section 2.4.

2.4 Clock gates
---------------

Register groups that load in few cycles are clocked through a gate of their
own, so that their clock pins stop while they hold. Each gate is a
``gcv_clock_gate`` with the test enable of the other gates, and it is enabled
in every cycle in which any register of its group may change: each load, each
synchronous clear and each count. Where the enable is exactly the load
condition, the registers have no hold path. Asynchronous reset reaches the
registers as before. Every enable is a register or shallow logic on
registers, because the gate's latch receives the clock about 0.46 ns before
the registers behind it.

Some registers stay on ungated leaves. The spare flops must be clocked in
every cycle for B0. The HCLK side of the slave is small. Every register whose
load or D input follows the slot grant (the fetch unit's request queue, pick,
credit, outstanding count, slot table, ``rd_req_*`` and grant registers) would
put a gate's enable at the end of B0's count-bit chain. The registers that
B0's second change loads or reads (the retire pulses, the STATUS read select
and the register read data) stay ungated for the same reason.

The gates of quiet registers are listed in the table below. The bound is the
highest share of cycles with the enable high that the workload of one tile
every 128 cycles may show. It follows from the data flow, with a margin of
about two, and the power record fails when a gate exceeds it.

===================================================== =============================== ========= ======================================== =====
Gate                                                  Group                           Registers Enable                                   Bound
===================================================== =============================== ========= ======================================== =====
``u_control.u_scheduler.g_entry[*].u_header_gate``    tile header of an entry         15 each   header for this entry                    0.02
``u_control.u_scheduler.g_entry[*].u_job_gate``       origin and corners              150 each  corner job done for this entry           0.02
``u_control.u_scheduler.u_run_gate``                  lane run fields                 165       dispatch                                 0.02
``u_control.u_bank_writer.g_bank[*].u_entry0_gate``   write queue entry 0             46 each   push with the tail at entry 0            0.15
``u_control.u_bank_writer.g_bank[*].u_entry1_gate``   write queue entry 1             46 each   push with the tail at entry 1            0.15
``u_control.u_bank_writer.g_bank[*].u_entry2_gate``   write queue entry 2             46 each   push with the tail at entry 2            0.15
``u_control.u_corner_unit.u_queue_gate``              tile and look-ahead queue       64        header or look-ahead check               0.03
``u_control.u_corner_unit.u_issue_gate``              issued job                      19        queue pop                                0.03
``u_control.u_corner_unit.u_start_gate``              lens model start                25        start state with corners needed          0.20
``u_control.u_corner_unit.g_pass[*].u_pass_gate``     pass queue entry                22 each   decision written to this entry           0.03
``u_control.u_corner_unit.g_result[*].u_result_gate`` result queue entry              36 each   lens result written to this entry        0.03
``u_control.u_corner_unit.g_corner[*].u_corner_gate`` one corner of the job           32 each   cache read or result for this corner     0.03
``u_control.u_corner_unit.u_x_axis_gate``             fit result of the x axis        14        fit result of the x axis                 0.03
``u_control.u_corner_unit.u_window_gate``             window of the job               31        settle state or fit finished             0.06
``u_control.u_corner_unit.u_job_gate``                job fields                      18        pass queue pop                           0.03
``u_control.u_corner_unit.u_last_entry_gate``         last entry of each camera       12        header                                   0.02
``u_control.u_corner_unit.u_record_entry_gate``       look-ahead entry of each camera 12        look-ahead settled                       0.02
``u_control.u_corner_unit.u_record_slot_gate``        look-ahead slot of each camera  16        slot granted to a look-ahead             0.02
``u_control.u_corner_unit.g_camera[*].u_raster_gate`` raster position of a camera     17 each   decision for this camera                 0.03
``u_control.u_corner_unit.g_camera[*].u_record_gate`` look-ahead tile of a camera     13 each   look-ahead trigger for this camera       0.03
``u_control.u_corner_unit.g_camera[*].u_store_gate``  look-ahead result of a camera   24 each   look-ahead job done for this camera      0.03
``u_control.u_corner_unit.u_fit_test.u_stage1_gate``  fit test stage 1                143       axis valid                               0.06
``u_control.u_corner_unit.u_fit_test.u_stage2_gate``  fit test stage 2                136       stage 1 valid                            0.06
``u_control.u_corner_unit.u_fit_test.u_stage3_gate``  fit test stage 3                54        stage 2 valid                            0.06
``u_control.u_corner_unit.u_fit_test.u_stage4_gate``  fit test result                 20        stage 3 valid                            0.06
``u_datapath.u_verdict.u_operand_gate``               multiplier operands             60        ``sums_valid`` or steps 1, 2, 4, 7, 8, 9 0.12
``u_datapath.u_verdict.u_multiplier.u_stage_gate``    multiplier first stage          173       steps 1, 2, 3, 5, 8, 9, 10               0.12
``u_datapath.u_verdict.u_multiplier.u_product_gate``  multiplier product              60        steps 2, 3, 4, 6, 9, 10, 11              0.12
``u_datapath.u_verdict.u_variance_a_gate``            variance of the tile            30        step 3                                   0.02
``u_datapath.u_verdict.u_variance_b_gate``            variance of the window          30        step 4                                   0.02
``u_datapath.u_verdict.u_covariance_gate``            covariance                      31        step 5                                   0.02
``u_datapath.u_verdict.u_bound_gate``                 correlation bound               60        steps 10 and 11                          0.03
``u_regs.counter[*].u_count_gate``                    event counter                   16 each   its event or a write to it               0.08
===================================================== =============================== ========= ======================================== =====

The bounds are derived as follows. An entry takes one header and one corner
job per tile that it holds, and a lane run starts once per tile, so these
enables are high in at most one cycle of 128 (0.008). A window of 72 beats
writes 36 words into each bank per tile, spread over three queue entries, so
an entry loads in about 12 cycles of 128 (0.094). The corner unit runs at
most two jobs per tile (the tile's own and a look-ahead), and each job loads
each of its groups once, or twice for the window, so those enables are high
in at most 2 or 4 cycles of 128 (0.016, 0.031). Each job puts two axes
through the fit test, so its stages are high in 4 cycles of 128. In raster
order a tile needs one new corner, and the start state waits at most one
lens evaluation of 24 cycles for it (0.19). The verdict unit works 12 steps
per tile, with seven operand loads, so its multiplier gates are high in 7
cycles of 128 (0.055). The busiest counter counts corner evaluations, at
most one every 24 cycles (0.042).

3 Arithmetic
============

This section defines every computed value exactly. The reference model
(``model/gcv_model.py``) implements it, and the RTL must match it bit for bit.
All values are two's complement integers. ``>>>`` is an arithmetic shift to
the right (the floor of a division by a power of two), and

* ``mulr(a, b, s) = (a * b + 2^(s-1)) >>> s``, a product rounded half up,
* ``sat(v, n)`` clamps v to the signed n-bit range.

No intermediate value in this section wraps: the RTL gives each one enough
bits for every register value.

3.1 Lens model
--------------

The camera model maps an output corner (u, v), in output pixels, to a source
point (sx, sy) in 1/16 source pixel (signed 12.4). Its parameters are the
shadow copy of the camera's registers (section 5.1), with the formats of the
interface description.

Ray and rotation::

    rx = 16*u - CXO            ry = 16*v - CYO            rz = FO
    p[k] = (R[k][0]*rx + R[k][1]*ry + R[k][2]*rz + 2^13) >>> 14    for k = 0, 1, 2

The rotated ray (px, py, pz) = (p[0], p[1], p[2]) is in 1/16 pixel.

First vectoring, for the azimuth. All CORDIC stages run 16 iterations,
i = 0 to 15::

    x0 = 16*px   y0 = 16*py
    flip = (x0 < 0)
    if flip: x0 = -x0, y0 = -y0
    d[i] = +1 if y[i] >= 0 else -1
    x[i+1] = x[i] + d[i]*(y[i] >>> i)
    y[i+1] = y[i] - d[i]*(x[i] >>> i)
    rhok = x[16]

Second vectoring, for the angle from the axis. KMUL = 26981 is the CORDIC
gain K = 1.6467603 in 2^-14::

    zk = mulr(pz, KMUL, 10)
    if zk < 0: x0 = rhok, y0 = -zk, z0 = 102944      (pi/2 in 2^-16)
    else:      x0 = zk,   y0 = rhok, z0 = 0
    e[i] = +1 if y[i] >= 0 else -1
    x[i+1] = x[i] + e[i]*(y[i] >>> i)
    y[i+1] = y[i] - e[i]*(x[i] >>> i)
    z[i+1] = z[i] + e[i]*A[i]
    theta = z[16]                                  (radians in 2^-16)

A[i] = round(atan(2^-i) * 2^16) for i = 0 to 15::

    51472 30386 16055 8150 4091 2047 1024 512 256 128 64 32 16 8 4 2

Angle polynomial, with K1 to K4 in 2^-20. ``sat(v, 32)`` is applied after each
step::

    t  = mulr(theta, theta, 16)
    a  = K4
    a  = sat(mulr(a, t, 16) + K3, 32)
    a  = sat(mulr(a, t, 16) + K2, 32)
    a  = sat(mulr(a, t, 16) + K1, 32)
    q  = sat(mulr(a, t, 16) + 2^20, 32)
    td = sat(mulr(theta, q, 20), 24)               (theta_d in 2^-16)
    tk = mulr(td, KINV, 16)                        (KINV = 39797, 1/K in 2^-16)

Rotation by the azimuth, reusing the directions d[i] of the first vectoring::

    x0 = 16*tk   y0 = 0
    x[i+1] = x[i] - d[i]*(y[i] >>> i)
    y[i+1] = y[i] + d[i]*(x[i] >>> i)
    xd = x[16], yd = y[16];  if flip: xd = -xd, yd = -yd

Source intrinsics::

    sx = sat(mulr(xd, FX, 20) + CX, 16)
    sy = sat(mulr(yd, FY, 20) + CY, 16)

The reference model also evaluates the same camera model in double precision
(rotation, theta = atan2(rho, z), the polynomial, and f * theta_d * (cos phi,
sin phi) + c). The fixed-point result lies within 0.10 source pixel of it for
source focal lengths up to 1265 pixels and angles up to 1.75 rad, and within
0.062 pixel for the four camera models of the test cases. The error grows with
the source focal length, mainly from the rotated ray's resolution of 1/16
pixel, and reaches 1.74 pixels for a ray 3.13 rad from the axis
(``model/gcv_model.py --lens-error``).

3.2 Sample positions
--------------------

The corners of a tile are C00 = corner (x, y), C10 = (x + 1, y),
C01 = (x, y + 1) and C11 = (x + 1, y + 1), each a pair (sx, sy) in 1/16 pixel.
The sample position of output pixel (i, j) of the tile, with column i and row
j from 0 to 15, is, for each axis::

    E = C11 - C10 - C01 + C00
    s(i, j) = (256*C00 + 16*i*(C10 - C00) + 16*j*(C01 - C00) + i*j*E + 128) >>> 8

The result is in 1/16 pixel. Its integer part is ``s >>> 4`` and its weight
``f = s & 15``.

3.3 Fit test and window
-----------------------

The fit test is applied once to each tile, from its four corners and the
shadow frame size (W, H) of its camera. Because s is bilinear in i and j, its
extremes lie at the samples (0, 0), (15, 0), (0, 15) and (15, 15). For each
axis, with min and max over those four samples::

    lo = min >>> 4
    hi = (max >>> 4) + 1

The footprint is the pixels lo to hi on both axes. The tile is left unchecked
for the first of these reasons that applies:

=========== ================================================================
Reason      Condition
=========== ================================================================
SIZE        hi - lo + 1 > 24 on either axis
EDGE        lo_x < 0, lo_y < 0, hi_x > W - 1 or hi_y > H - 1
STEP        Si + Sj >= 496 on either axis, with
            Si = max(abs(C10 - C00), abs(C11 - C01)) and
            Sj = max(abs(C01 - C00), abs(C11 - C10))
=========== ================================================================

The STEP test bounds the spread of the rounded sample positions of any 2x2
block to 31/16 pixel on each axis, so the integer parts of a block span at
most three rows and three columns. This is what lets one gather serve every
block (section 8.2). For an affine tile Si + Sj is about 16/15 of the spread
of its four extreme samples, and SIZE limits that spread to 367/16 pixel, so
an affine tile that passes SIZE passes STEP. A tile is unchecked for STEP
alone only when its STEP spread is at least 1.35 times its sample spread,
which needs corners that bend by about the tile's own size. None of 50,000
drawn physical camera models gives such a tile. With rotations, output focal
lengths of 100 to 1200 pixels, fisheye polynomials and rays within 1.75 rad
of the axis, the ratio reached 1.29 at most, whatever FX and FY. Register
values that no camera has do give such tiles, for example a rotated ray that
passes near zero inside the tile, polynomial coefficients near their limits,
or rays near 180 degrees from the axis with a source focal length of a few
pixels.

A tile that fits requests the window with the origin and row count::

    X0   = min(lo_x, W - 24)
    Y0   = lo_y
    rows = hi_y - lo_y + 1           (2 to 24)

The origin is clamped so that 24 bytes from X0 never leave the frame. W must
be at least 24.

3.4 Resampling
--------------

For output pixel (i, j) with sample position (sx, sy), the window-relative
tap position is ``xr = (sx >>> 4) - X0`` and ``yr = (sy >>> 4) - Y0``, which the
fit test keeps in 0 to 22. With W[r][c] the window byte at row r and column
c, and weights fx = sx & 15, fy = sy & 15::

    top    = W[yr][xr]   * (16 - fx) + W[yr][xr+1]   * fx
    bottom = W[yr+1][xr] * (16 - fx) + W[yr+1][xr+1] * fx
    b      = (top * (16 - fy) + bottom * fy + 128) >> 8

b is the resampled pixel, 0 to 255.

3.5 Sums and verdict
--------------------

With a the captured pixel and b the resampled pixel, each sum runs over the
256 pixels of the tile::

    Sa = sum(a)    Sb = sum(b)    Saa = sum(a*a)    Sbb = sum(b*b)    Sab = sum(a*b)

The verdict uses the thresholds MEAN_DELTA, CORR_RHO2 (rho^2 in 2^-16) and
VAR_FLOOR::

    va  = 256*Saa - Sa*Sa
    vb  = 256*Sbb - Sb*Sb
    cov = 256*Sab - Sa*Sb

    mean fault  = abs(Sa - Sb) > 256*MEAN_DELTA
    low texture = va < VAR_FLOOR and vb < VAR_FLOOR
    corr fault  = not low texture and
                  (cov <= 0 or cov*cov < (CORR_RHO2 * va * vb) >> 16)

Correlation is undefined for a flat tile, so the correlation test is skipped
when both variances lie below the floor, and the tile is counted as low
texture. A flat tile against a textured one still faults, because its
covariance is zero. The mean test applies to every checked tile.

4 Tile capture
==============

The tap delivers a tile as 128 beats of two pixels, in raster order: beat k
holds pixels 2(k mod 8) and 2(k mod 8) + 1 of row k div 8. ``tap_first`` marks
the first beat, on which ``tap_camera``, ``tap_tile_x`` and ``tap_tile_y`` are
sampled. Beats are valid-only, without backpressure, and may have gaps.

Even rows are held in a 128-bit stash. Each beat of an odd row forms one 2x2
quad with two stashed pixels and writes it to the tile buffer, so a tile is
stored as 64 quads, quad (qx, qy) at word 64e + 8qy + qx of entry e. A quad
word holds pixel (2qx, 2qy) in bits 7:0, (2qx + 1, 2qy) in 15:8,
(2qx, 2qy + 1) in 23:16 and (2qx + 1, 2qy + 1) in 31:24.

The header takes the lowest free tile entry, as the entry states are
registered at the start of that cycle. An entry freed in the same cycle is
still busy for that header. A tile that finds all eight entries busy, or whose
header lies outside the 80 x 50 tile grid, is dropped and counted, and its
beats are ignored. A header that arrives before 128 beats of the previous tile
abandons that tile, which is then counted as dropped. The corner job of an
abandoned tile still runs, and a window that fits is requested and then
discarded. The entry is free once the job is done and, for a fitting window,
the request has been granted. Beats after the 128th and beats without a
header are ignored. With CTRL.ENABLE at 0 the tap is ignored entirely.
Clearing CTRL.ENABLE abandons a tile in capture, which is counted as dropped.

The tile buffer is read by the lanes through its port 1, one quad a cycle,
while port 0 takes the capture writes.

5 Corner evaluation
===================

5.1 Order and cache
-------------------

The corner unit takes jobs in order: one for each accepted header, queued at
its first beat, and one for each look-ahead (section 5.2). For each job it
obtains the four corners of a tile, applies the fit test and, if the tile
fits, queues its window request.

Each camera has a corner cache of 81 entries in the corner memories (camera c
at words 128 (c mod 2) to 128 (c mod 2) + 80 of memory c / 2), two left-corner
registers, a raster position and two flags.

* The expected tile of a camera is the raster successor of the last tile
  whose job it processed: (x + 1, y) within a row and (0, y + 1) after
  x = 79.
* ``row_valid`` is set when a complete tile row 0 to 79 has been processed in
  raster order, and means that cache entry n holds corner (n, y) for the
  current row y. A job for any tile other than the expected one clears it.
* ``raster`` is set when the last job continued the raster order, or was a
  tile (0, 0).

A job for tile (x, y) that is the expected tile takes the corners it can
reuse, as given in the table below. Every other corner is evaluated by the
lens model.

====================== ============================= =======================
Tile                   Reused corners                New corners
====================== ============================= =======================
(0, 0)                 none                          4
x > 0, y = 0           C00, C01 from the left pair   2
x = 0, y > 0           C00, C10 from the cache       2
                       (with ``row_valid``)
x > 0, y > 0           C00, C01 from the left pair,  1
                       C10 from cache entry x + 1
                       (with ``row_valid``)
====================== ============================= =======================

Without ``row_valid``, the corners that the table takes from the cache are
evaluated as well, so a tile (0, y) needs four new corners and a tile with
x > 0 and y > 0 needs two. A tile that is not the expected one takes all four
corners from the lens model. ``row_valid`` is set by a complete row processed
in raster order from any tile (0, y), whether or not the row before it was
complete.
In raster order every corner of a frame is therefore evaluated exactly once
(81 x 51 per camera), which CNT_CORNERS shows. After each job the unit loads
the left pair with (C10, C11) and writes C01 to cache entry x, and for x = 79
also C11 to entry 80. Because entry x is written only after tile (x, y) has
read entry x + 1, the cache never loses a corner that the row still needs.

At the job for a tile (0, 0), the camera's shadow model is loaded from its
staging registers if COMMIT[c] is set, and COMMIT[c] is cleared. A camera
model written in mid-frame therefore takes effect at the next frame, and only
once all of its registers have been written and committed. A frame whose tile
(0, 0) is dropped keeps the previous model.

5.2 Look-ahead
--------------

After the lane run of tile (x, y) of camera c has made its last gather read,
the corner unit queues a look-ahead job for the camera's next tile in raster
order if all of these hold:

* CTRL.LOOKAHEAD is set,
* the camera's ``raster`` flag is set,
* no header of camera c has been accepted since tile (x, y),
* (x, y) is not (79, 49), so no look-ahead crosses a frame end,
* the camera has no look-ahead record.

A look-ahead job obtains the corners and applies the fit test exactly as a
header job would, and moves the camera's raster position and flags, but it
loads no model. It stores the corners, the fit result and the slot, if any, in the
camera's look-ahead record.

The next accepted header of camera c settles the record. If it names the
predicted tile, the tile entry takes the record's corners, fit result and
slot, and is counted in CNT_LOOKAHEAD_USED. Otherwise the record is discarded
and counted in CNT_LOOKAHEAD_WASTED: its slot, if any, is marked for discard
and is freed once its last word has been written into the banks, and the
header's job runs as usual. A look-ahead never raises an unchecked pulse,
because reasons are counted only when a captured tile is retired.

The look-ahead leaves only after its tile's last gather read, so its beats
never land during its own tile's lane run. A camera gets look-aheads only while
its tiles arrive in raster order, so a scattered order wastes no fetches.

5.3 Throughput
--------------

The lens model accepts one corner every 24 cycles or faster. In raster order a
tile needs one new corner, a tile of row 0 or column 0 two, and tile (0, 0)
four. In any other order a tile needs four corners, or 96 of its 128 cycles,
so every order of arrival is sustained.

6 Window fetch
==============

6.1 Slots
---------

The twelve window slots serve the eight tile entries and four look-ahead
records. A slot goes FREE, REQUESTED, COMPLETE, IN_USE and FREE again, and its
index is the request tag. A look-ahead slot that is discarded keeps its state
and a discard mark, and goes from REQUESTED or COMPLETE to FREE once its last
word has been written.

A slot is COMPLETE when its last word has been written into the banks, not
when its last beat arrives, because the words of a beat can wait in the bank
write queues.

6.2 Allocator
-------------

The allocator serves the queue of window requests in order. In one cycle it
forms a single grant from a pending request, a free slot and a nonzero credit
count. The grant registers ``rd_req_valid`` with the lowest free slot as the
tag, marks that slot REQUESTED, spends one credit, increments the outstanding
count and removes the request from the queue. Every one of these actions is
taken from the one grant signal, so that a later change can hold all of them
with one gate.

The three conditions of the grant are registers, loaded a cycle ahead. The
queue and credit flags are formed from the next values of their counts. The
slot pick is formed from the slot states of the next cycle without the
grant of the current one, as the lowest and the second lowest free slot.
When the grant takes the lowest, the next pick is the second, and otherwise
the lowest. The pick therefore always names the lowest free slot, so two
grants in consecutive cycles take two different tags, and the grant's cycle
holds only an AND of three registered flags. The grant cycle and the tags
are the same as those of a pick formed within the cycle.

The outstanding count is the number of REQUESTED slots. It is a register,
updated on the same edge as the grant, and STATUS shows it.

The credit counter resets to ``RD_CREDITS`` and is incremented by each
``rd_credit`` pulse. A pulse and a grant in the same cycle leave it unchanged.
A pulse that finds the counter at ``RD_CREDITS`` is ignored.

6.3 Responses
-------------

Every row of a window returns three 64-bit beats, 24 bytes from X0, in order
within a tag and in any order between tags, one beat per cycle at most. Beat
k of a request carries row k div 3, pixels X0 + 8 (k mod 3) to
X0 + 8 (k mod 3) + 7, with the lowest pixel in bits 7:0.

A slot stores 24 rows of 6 words in row-major order. Word n of slot s holds
the four pixels 4 (n mod 6) to 4 (n mod 6) + 3 of row n div 6, and lies in
bank n mod 4 at address 36s + n div 4. Beat k of a request carries words 2k
and 2k + 1, which lie in two different banks, and any two consecutive beats
of one tag cover all four banks.

Each word enters the write queue of its bank, and the queue writes it through
port 0 when port 0 is not reading. A beat whose tag is not REQUESTED, or that
arrives after the slot has received 3 x rows beats, is dropped.

6.4 Protocol rules
------------------

The read link and the slot life cycle were model-checked in Murphi before
their RTL was written (``make model``, described in the notes on the Murphi
models of the read link and slots).
The models fixed the rules below, and each counterexample is a testbench
case.

* The grant uses only state registered at the start of the cycle: the credit,
  queue and free-slot flags and the slot pick, each loaded from the next
  values of the credit count, the request queue and the slot table. A slot
  freed in a cycle can be granted from the next cycle, and a credit pulse
  that finds the count at 0 allows a grant only from the next cycle.
* A pick loaded from slot states that still show the slot being granted as
  free gives one tag to two grants in a row. The lowest and the second lowest
  free slot are therefore both loaded, and the grant chooses.
* A slot is COMPLETE when its count of written words reaches 6 x rows. A mark
  on the last beat or on the last word is not enough, because a later word of
  the same slot can still wait in another bank's queue.
* A discarded slot goes FREE under the same condition, never at its last
  beat.
* The outstanding count subtracts every slot that leaves REQUESTED in a cycle,
  and counts discarded slots until they are free.
* A mispredicted look-ahead request is never withdrawn from the request
  queue. The record is settled by the camera's next accepted header even
  before the grant, and the slot is handed to the entry, or marked for
  discard, once it is granted.
* A header of the camera accepted in the cycle of the last gather read
  suppresses the look-ahead.
* The fabric's end must be reset with ``rst_n``, and the credit counter resets
  to ``RD_CREDITS``. Without either rule the models lose tags or credits.

7 Scheduler
===========

The scheduler starts a lane run for a tile entry that is captured and whose
slot is COMPLETE, taking the oldest such entry first. One run is in progress
at a time, and the next can start as soon as the previous one has issued its
last block. The slot is IN_USE during the run and goes FREE after the run's
last gather read, and the tile entry is freed after its last tile-buffer read.

A captured tile whose fit test failed is retired without a run. The
scheduler then registers a one-cycle pulse for its reason (SIZE, EDGE or
STEP), which the reason's counter takes. A look-ahead record is never
retired, so it never raises these pulses.

A checked tile is retired by the verdict unit, which counts the verdict, loads
the last-tile and sum registers, and sets the STATUS bits.

8 Gather and lanes
==================

8.1 Blocks
----------

A lane run visits the 64 2x2 output blocks of the tile in raster order, one a
cycle. Lane l handles pixel (2bx + (l mod 2), 2by + (l div 2)) of block
(bx, by). The lanes compute the sample positions of section 3.2.

8.2 Gather
----------

For a block, the gather takes the smallest tap row r and the smallest tap
column c over the four samples, and reads rows r to r + 3 and words c div 4
and c div 4 + 1 of each row. These eight words always hold the block's
sixteen taps (section 3.3). Because a row is six words, which is 2 mod 4, the
eight words fall exactly twice into each bank, so every bank reads through
both of its ports in the same cycle. A read past the end of the window (a row
beyond ``rows`` or a word 6) returns data that no tap uses.

The memories present read data after the falling edge. It is registered at
the macro's pins, and the crossbar to the lanes takes the next cycle.

8.3 Write queues and stalls
---------------------------

Port 0 of each bank takes both the window writes and the second gather read.
A word waits in its bank's write queue until port 0 is free. The lanes stall
for one cycle whenever a queue has one free entry left, and port 0 then writes,
so no queue overflows.

Contention means that another tile's window beats, capture or lane run overlap
the interval from T0 to the verdict. Without contention no write is pending
during a run, because a tile's own window is complete before its run and its
look-ahead leaves after it, so the lanes never stall.

8.4 Lane count
--------------

The requirements plan four lanes and accept three to six after trial
synthesis. The first synthesis of the complete RTL at four lanes gave 44,283
cells (run 1), against the 38,000 planned, with 0.489 mm2 of standard cells,
which is on plan. The count by unit of the netlist that runs 13 and later
lay out is given in the table below.

=================================== ======== ===========
Unit                                Cells    Area (um2)
=================================== ======== ===========
Control                             14,204   155,926
Lens model                          6,786    60,003
Registers                           5,916    103,770
Lanes, 4 of them                    6,651    61,607
Gather                              1,419    15,674
Correlator                          2,010    21,086
Verdict                             4,435    42,025
Other                               2,774    27,769
**Total**                           44,195   487,860
=================================== ======== ===========

Control holds the capture, the corner unit, the fetch, the scheduler and the
bank writer. Other holds the SRAM wrappers, the AHB slave, the datapath's
own logic and the top level.

Three lanes would remove one lane (about 1,660 cells) and about a quarter
of the gather and of the correlator's sums (about 860 cells), which gives an
estimate of 41,700 cells, still above the plan. Four lanes stay, because the
eight bank ports deliver a 2x2 block of taps per cycle, which is exactly one
pixel for each of four lanes. Three lanes would leave a quarter of every
gather read unused and need a second pass over each block row. The planned
size of the block is therefore about 44,000 cells.

9 Timing
========

9.1 Verdict latency
-------------------

T0 of a tile is the later of the clock edge that samples its last tap beat
and the edge that samples the last response beat of its window. The verdict
latency is counted from T0 to the first edge at which ``irq`` is seen high with
IRQ_ENABLE.RETIRED set. Without contention it is at most 100 cycles, budgeted as
follows.

=================================== ========
Step                                Cycles
=================================== ========
last write and COMPLETE             2
dispatch                            2
64 blocks                           64
gather and lane pipeline            8
resolving the sums                  2
verdict arithmetic                  18
STATUS and ``irq`` registers        2
**Total**                           **98**
=================================== ========

9.2 Throughput
--------------

At one tile every 128 cycles the lanes need 64 cycles plus any write stalls,
so the mean interval between verdicts equals the arrival interval, 128
cycles, with no tile dropped.

9.3 Stage budget at 100 MHz
---------------------------

Both grades share the RTL, so a register stage added for 100 MHz inside the
interval from T0 to the verdict costs latency at both. Stages inside the lens
model and the corner unit cost none, because they work ahead of the tile.
The budget by unit is given in the table below. Release 2.0 adds no stage in
this interval: the logic synthesized for 10 ns meets the period in every
unit (runs 44 to 48), so the verdict's products stay in series on the one
multiplier, and six of the 100 cycles stay free, of which at least two must
remain free after any later change.

=================================== ================== ========== ============
Unit                                Step               Cycles     Added at
                                                                  100 MHz
=================================== ================== ========== ============
Fetch and bank writer               last write,        2          0
                                    COMPLETE
Scheduler                           dispatch           2          0
Gather and lanes                    64 blocks          64         0
Gather and lanes                    set-up, crossbar,  8          0
                                    lane pipeline
Correlator                          resolving the sums 2          0
Verdict                             arithmetic         18         0
Registers                           STATUS and ``irq`` 2          0
**Budget**                                             **98**     **0**
**Measured by the testbench**                          **94**
=================================== ================== ========== ============

9.4 Reserves for B0
-------------------

B0 can resize nothing, and its spare cells cost 1.06 to 1.13 ns on the grant,
up to 2.38 ns on the wire from the count bit and about 1.3 ns on bit 4 of the
read data. A0 therefore keeps, at 10 ns, at least 1.5 ns of slack on the
paths through the grant and from bit 3 of the outstanding count, and at
least 2.5 ns on the paths through the STATUS read select and into bit 4 of
the read data. The register read selects are loaded with the address from
its decode on the AHB side, so that these paths start at registers, and the
layout closes read data bit 4 with the 2.5 ns reserve.

10 Memories
===========

The seven macros sit behind two wrappers, ``gcv_sram_512x32`` and
``gcv_sram_256x32``, which also hold the read registers at the macro pins.
Their use is given in the table below.

================== ================================== ======================= =====================
Instance           Macro                              Port 0 (read, write)    Port 1 (read)
================== ================================== ======================= =====================
u_win_bank0..3     sky130_sram_2kbyte_1rw1r_32x512_8  window writes, second   first gather read
                                                      gather read
u_tile_buf         sky130_sram_2kbyte_1rw1r_32x512_8  capture writes          lane reads
u_corner_mem0..1   sky130_sram_1kbyte_1rw1r_32x256_8  cache writes            cache reads
================== ================================== ======================= =====================

A window bank holds 12 slots of 36 words, 432 of its 512 words. The tile
buffer holds 8 tiles of 64 quads. Each corner memory holds the caches of two
cameras, 81 words each at offsets 0 and 128.

10.1 Port clocks
----------------

The macros' views charge their clock energy at every rising edge of each
port, whether the port is selected or not. Each port's clock therefore
passes a clock gate (``gcv_clock_gate``, a ``sdlclkp``) inside the wrapper,
and the gate's output drives the macro's ``clk0`` or ``clk1``. The gates
take the test enable of every other gate (``scan_en | test_mode``).

A stopped port clock leaves the macro holding its last access as its
current one. After a write on port 0, a port 1 read of the same word would
then be a read during write, which the macro leaves undefined. Each gate is
therefore enabled by the port's select or by its select of the cycle before
(a register in the wrapper), so that every burst ends with one edge at which
the port is deselected. The one exception is port 0 of a window bank, which
is enabled by its select alone: the gather selects port 0 of every bank in
each cycle in which it reads port 1, so port 0's registered access is always
that of the cycle in which port 1 reads. The table below gives the enables
and the share of the workload's clock edges that each passes (run 41).

================ ========================= ============ ================
Port             Enable                    Select duty  Edges passed
================ ========================= ============ ================
Window bank, 0   select                    0.531-0.535  0.531-0.535
Window bank, 1   select or previous select 0.443        0.477
Tile buffer, 0   select or previous select 0.443        0.499
Tile buffer, 1   select or previous select 0.443        0.477
Corner memory, 0 select or previous select 0.024        0.031-0.032
Corner memory, 1 select or previous select 0.020        0.027
================ ========================= ============ ================

The cases that the gates could break are held as follows.

* Read data. The macro drives a read's data after the falling edge and
  keeps it until its next rising edge. Where that edge is gated, the data
  stays longer, and the wrapper's read register, on the ungated clock, takes
  it at the next rising edge as before.
* Back-to-back accesses and the first access after an idle spell. A
  select enables its own cycle's edge, since the gate's latch takes the
  enable while the clock is low. The enable's path starts at the same select
  logic that drives ``csb`` and ends at the gate's latch, which sign-off
  times as a setup check. ``make sram-gates`` lists each gate's slack beside
  its ``csb`` pin's.
* Reset. The select of the cycle before resets to 1, so the gated clocks
  run through reset and at the first edge after it, and every macro leaves
  reset with a deselected access. A window bank's port 0 keeps its clock
  stopped in reset and takes a fresh access with the next gather read.
* Scan. The test enable holds every gate open in shift and, with
  ``test_mode``, in capture, so the macros see the free-running clock as
  before.

The testbench's single-tile latency run and the corner jobs of the other
runs meet the read-during-write case on every tile buffer and corner memory
port. With the tile buffer's port 0 enabled by its select alone, 11 of the
16 runs of the testbench fail.

11 Respin provisions
====================

Stepping B0 is a metal-only change. A0 holds what its two changes need.

* The allocator's grant is one preserved net that drives request valid, the
  slot state, the credit, the outstanding count and the request queue. The
  first change gates it with ``outstanding < 8``, which is bit 3 of the count
  low, and the allocator path keeps 1 ns of slack for that gate.
* The scheduler's registered SIZE and EDGE pulses exist in A0 and load their
  counters, so synthesis keeps them. STATUS bit 4 is reserved and reads 0, and
  the STATUS write-one-to-clear strobe is a preserved net. The second change
  makes bit 4 a sticky bit set by either pulse, from one spare flop and a few
  spare gates.
* Spare groups sit near the allocator and the register file.

12 Floorplan
============

12.1 Outline
------------

Utilization counts standard cells, taps included, and macros over the core
area, without fill or decap. The seven macros cover 1.804 mm2. The first
synthesis of the complete RTL gave 0.489 mm2 of standard cells (run 1 in
``runs/``). Scan flops, spare cells, taps, the clock tree and repair are
expected to grow that by a factor of 1.44 to about 0.70 mm2 routed, so 46%
utilization calls for a core of 5.45 mm2. The core is set to 5.50 mm2, or
2708 x 2031 um at 4:3, in the one variable ``CORE_UM2`` of
``flow/config.mk``. Placed utilization on it is 44.8% (run 3).

12.2 Macros
-----------

The placement of the macros follows the data flow, as given in the table
below.

================== ============= ==============================================
Instance           Orientation   Place
================== ============= ==============================================
u_win_bank0        MX            north-west of the cluster, against the north
                                 band
u_win_bank1        R180          north-east, 60 um from the east edge
u_win_bank2        R0            south-west of the cluster
u_win_bank3        MY            south-east, 60 um from the east edge
u_tile_buf         R0            west, about 150 um inside the west edge
u_corner_mem0..1   R0, MY        south, next to the AHB pins, 75 um from the
                                 south edge
================== ============= ==============================================

The window banks form a 2x2 cluster near the east edge, with a channel of
315 um between the rows and 60 um between the columns. The top banks are
mirrored, so that all four port 1 edges face the row channel, where the lanes,
the gather and the coordinate arithmetic are placed. The fetch unit and the
top banks' port 0 registers use the band of about 100 um along the north edge
under the read-link pins. Each macro top edge lies 0.8 um above a multiple of
6.9 um, the global router's cell pitch, because macro pins routed cleanly
there. Macros keep a 10 um halo.

Every macro edge that carries signal pins faces a channel sized from the
wires that must run along it. Such a channel holds the halo, a row of at
least 14 um (the shortest row that gets a tap cell) and one track for each
wire, at half of the tracks free on the layer that the wire takes. The
channels are given in the table below.

=========== ============ ================== ======= ======= =================
Channel     Pins         Layer and pitch    Needed  Width   Width set by
=========== ============ ================== ======= ======= =================
East        9            met4, 0.92 um      41 um   60 um   macro spacing
South       73, half     met3, 0.68 um      75 um   75 um   pins
            pass
Column      6 + 6        met4, 0.92 um,     56 um   60 um   pins
                         two halos
Row         37 per bank  met1 and met3      n/a     315 um  lanes and gather
North band  72 per bank  short drops        n/a     100 um  port 0 registers
=========== ============ ================== ======= ======= =================

The east channel serves the port 0 address, select, write-enable and clock
pins of u_win_bank1 and u_win_bank3. The south strip serves the port 0 edge
of the corner memories, whose wires turn east or west along it, so half of
them pass the middle of the edge. The column channel serves the port 1
address pins of both columns. The row channel and the north band hold the
logic that the port 1 and port 0 edges drive, so their wires drop straight
to their registers.

Until run 17 the east banks stood flush with the east edge, which their
port 0 address pins face. In run 13 one of those wires ran round its bank and
reached 1.602 ns of slew against 1.5 ns. The east channel gives them a direct
path. The floorplan check in CI fails a macro that is flush with an edge that
its connected signal pins face.

12.3 Pins
---------

The tap pins are on the west edge, the read-link pins on the north edge, and
the AHB-Lite, interrupt, clock, reset and test pins on the south edge, on
met3 and met4.

12.4 Spare cells
----------------

A spare group holds two resettable scan flops on ungated ``clk`` leaves, with
their resets on a tie cell's high output that a metal change can move to the
core reset, and a NAND2, NOR2, inverter, MUX2 and AOI21 tied low. The groups
lie on a grid of 143 x 145 um over the core. A grid point on a macro or its
halo moves to the nearest free point of its grid cell. Two more groups sit
beside the outstanding count and two beside the STATUS register, the places
of the B0 changes.

Each group is placed at free sites on two neighbouring rows, between the tap
cells, in three pieces: a flop with the NAND2 and inverter, a flop with the
NOR2, and the tie cell with a free site on either side beside the MUX2 and
AOI21. The third piece goes where it brings the mean of the members' centres
nearest to the grid point. The groups are fixed after global placement, so
that legalisation moves the other cells round them and the routed layout
keeps them where they were placed. Then every point of the layout check's
5 um raster outside the macro halos that lies more than 75 um from every
group centre along either axis gets a group of its own. The groups total at
least 2% of the cell area without taps.

12.5 Power grid
---------------

The grid uses met1 rails, met4 vertical straps of 1.6 um at a pitch of
27.6 um, and met5 horizontal straps of 1.6 um at a pitch of 27.2 um. The
met5 straps run across the macros and join the SRAM rings on their met4
sides. The met5 straps are the block's supply pins (``VDD``, ``VSS``), and the
chip's straps meet them at both ends, on the west and east core edges. The
IR analysis feeds each rail at those ends, 148 points on ``VDD`` and 150 on
``VSS``. Signals use met1 to met4 only.

Over each SRAM every met5 strap is 4.8 um wide, from the macro's west edge
to its east edge, and each crossing with a ring side holds three via4 cuts
in a column. A 1.6 um strap on a 1.74 um ring side holds one cut, and the
crossing nearest to a macro's mid-height then carried up to half of the
macro's current in the IR analysis. Two crossings, where a strap's centre
lies 1.36 um from the end of a ring side, have room for one cut only. The three-cut vias are placed after
detailed routing. Their met4 lies inside the ring side, so they change no
signal wire, but placed earlier they would change the global router's
blockages and with them the placement.

The table below gives the grid's targets. The current density target is the
project's own. It is 80% of the technology LEF's average limit
(``DCCURRENTDENSITY AVERAGE`` at 90 C) for every segment and via cut of both
rails, at the workload's power of the IR analysis, which is run at the
typical corner, and at grade 100, which draws more. The fast corner at
1.95 V draws up to 1.12 times the typical power at both grades (run 52), and
the standard cells alone drew 1.21 times in release 1.2 (run 41), both
within the 1.25 that the 80% target allows.

==================== ============================== ==============================
Figure               Target                         Check
==================== ============================== ==============================
Static IR drop       3% per rail, 5 mW per SRAM     sign-off command
Current density      80% of the LEF average limit   ``make check-current-density``
==================== ============================== ==============================


13 Clock tree
=============

13.1 Window
-----------

``clk`` reaches every flop and all fourteen SRAM clock pins with an insertion
delay of 2.6 to 3.2 ns and a skew of at most 0.6 ns at the slow corner (ss,
1.60 V, 100 C), read as late arrivals with the 5% derate of the constraints
and the sign-off extraction. The neighbours' trees sit near 3 ns, which sets
this window. HCLK has a tree of its own and no window.

13.2 Structure
--------------

The tree is built by the flow's own script before the tree step, which then
keeps it. From the pin down, every sink lies under the same cells:

* the root, a ``clkinv_16`` at the ``clk`` pin on the south edge, behind a
  short delay chain that sets the insertion delay;
* five levels of branch inverters with fanouts of 2, 2, 4, 4 and 4;
* one leaf cell: a clock buffer over at most 16 ungated registers within
  100 um, or a clock gate, among them the gate of each SRAM port.

The root and the branches are inverters, six in every path, so that every
sink sees the rising edge. At the slow corner a ``clkinv_16`` takes about
0.07 ns unloaded against 0.19 ns for a ``clkbuf_16``, and the pin lies up to
3.8 mm of wire from the farthest sinks, so a buffered tree could not reach the
window. Each branch level cuts the leaves below a branch into parts at
medians and places each part's inverter halfway from the part's point nearest
the parent to its centre, on a load. A path therefore heads about straight
for its leaf.

Each cell is sized to what it drives, since the clock network's power is
mostly the switching of its own inputs and wires. The table below gives the
sizes.

============== ================================== ==============================
Level          Cell                               Rule
============== ================================== ==============================
Root           ``clkinv_16``                      fixed
Branch 1 to 3  ``clkinv_16``                      long wires to four inverters
Branch 4       ``clkinv_8``, else ``clkinv_16``   next size where the slow-corner
                                                  output slew exceeds 0.25 ns
Branch 5       ``clkinv_4``, else the next sizes  as for level 4
Leaf buffer    ``clkbuf_2``, ``clkbuf_4``,        the smallest whose limit holds
               ``clkbuf_8``                       the estimated load (0.012 and
                                                  0.025 pF)
Clock gate     ``sdlclkp_4``                      fixed
============== ================================== ==============================

A leaf's estimated load is 0.0018 pF for each register clock pin and
0.0002 pF/um of wire over the cluster's half perimeter. At these limits a
leaf's output slew stays under 0.1 ns at the typical corner, against the
150 ps that sign-off allows.

Every clock gate is copied once for each cluster of at most 6 of its
registers and placed at that cluster, and every copy is a ``sdlclkp_4``. A
gate then drives its registers directly, and gated registers lie exactly as
deep as the rest. The copies share the gate's enable and test enable. A copy
of 12 registers read 179 ps of clock slew at the typical corner, so the
clusters stay at 6. An SRAM port's gate has the one clock pin as its load,
and stands at that pin as its leaf cell.

13.3 Balance
------------

Branches near the pin come out early. The script times the tree with
placement parasitics and adds clock delay cells from the first branch level
down: at the input of every branch whose latest sink is more than 0.15 ns
ahead of the latest sink of the tree, and then of every leaf more than
0.35 ns ahead. A delay that a whole subtree needs is so paid once at its
top. The delay cells are those with the least energy for their delay: the
``clkdlybuf4s`` cells and ``clkbuf_2`` at branches, and ``clkbuf_1`` and the
``clkdlybuf4s`` cells at leaves. The smallest step at a leaf is a
``clkbuf_1`` of about 0.27 ns, so differences below that stay.

The leaf tolerance was 0.10 ns until release 2.2, which in effect padded
every leaf 0.27 ns or more ahead. With the quiet registers behind gate
copies, whose delay depends on their few loads, that took 1,650 ``clkbuf_1``
cells and 4.1 mW at grade 80 on the trial layout of run 60. At 0.35 ns about
half of them remain, the skew in the estimate rises from 0.28 to 0.36 ns of
the 0.6 ns allowed, and the clock network's estimate falls by 1.8 mW.

Last, delay cells ahead of the root are tried from the longest down, and one
is kept only if the latest sink stays within 3.12 ns in that estimate,
because the delay that a cell adds there differs from its table figure by
a few hundredths of a ns either way. The routed
tree then lies about 0.1 ns wider than the estimate: between 2.73 and
3.12 ns in the sign-off extraction in release 1.2 (run 41), and between 2.68
and 3.14 ns in release 2.0 (run 52). The figures of each layout are in
``runs/``.

13.4 HCLK
---------

The 84 flops of the AHB slave sit under leaf buffers of their own, driven by
one ``clkbuf_16`` at their centre from the ``hclk`` pin.
