=======================
GCV design review
=======================

1 Findings
==========

The plan was reviewed from the requirements alone, by working concrete cases
through it. Each finding below was shown with a failing case, and the plan
was corrected before design work. The table gives the failing case, the
severity, the fix and the test or run that covers it. Testbench runs are
named by their plusargs in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - An isolated tile whose window came from a look-ahead sends its own
       look-ahead at its header. The 72 beats land during its lane run,
       which uses port 0 of every bank, and the verdict comes at T0 + 132.
     - serious
     - The look-ahead leaves only after the tile's last gather read.
       Contention is defined.
     - ``+test=latency``: look-ahead windows, fabric latency 0 to 200
       cycles, worst latency printed and bounded at 100.
   * - R2
     - A correctly dewarped flat tile (constant 16) has cov = 0 and
       raises a correlation fault.
     - serious
     - The correlation test is skipped, and the tile counted as low
       texture, when both variances lie below VAR_FLOOR.
     - ``+test=faults``: flat, nearly flat and flat-against-textured
       tiles.
   * - R3
     - A core reset with tags in flight lets a reused tag take old beats,
       and a counter reset to zero can lose the initial credit grant.
     - serious
     - The fabric's end of the link shares ``rst_n``. The credit counter
       resets to ``RD_CREDITS``.
     - ``+test=resets``: core reset in mid-traffic with the fabric model
       reset alongside, first request in the first cycle after release.
   * - R4
     - After an odd number of transfers both handshake toggles are 1. A
       reset of one side alone replays the last write.
     - serious
     - A four-phase handshake with levels reset to 0, synchronized copies
       reset to the busy value, and a core-ready level that ends a pending
       transfer in ERROR.
     - ``+test=ahb_resets``: each reset alone at each cycle of a write and
       of a read, at the minimum length. ``+test=resets``: a write and a
       read on the first and second HCLK edge after ``hresetn`` alone and
       after both resets, with ``make test-ahb-release`` as its bad case.
   * - R5
     - A look-ahead past a camera's last emitted tile fails the edge test,
       and a fit-test pulse would set the B0 unchecked bit every frame.
     - serious
     - The pulse comes from the scheduler retiring a captured tile, an A0
       counter loads it, and spare flops are resettable.
     - ``+test=unchecked`` (look-ahead at the frame edge mispredicted, the
       counters unchanged); B0 gate simulation from a random start.
   * - R6
     - Tiles dropped in mid-row leave stale corners in the cache, and a
       later tile takes a corner 16 rows off. A mid-frame model write mixes
       corners of two models.
     - serious
     - A per-camera ``row_valid`` flag that any gap clears. Shadow models
       loaded at the camera's tile (0, 0).
     - ``+test=drops`` and ``+test=model_write``, against the reference
       model.
   * - R7
     - Tiles in serpentine order need 192 lens cycles per 128-cycle tile
       and 144 wasted beats, so one tile in three is dropped.
     - serious
     - Look-ahead only in raster order. The lens model delivers a corner
       every 24 cycles.
     - ``+test=scatter``: no tile dropped in a non-raster order.
   * - R8
     - Lanes, gather and correlator fill a 180 um channel to 76% before
       the tree and repair.
     - serious
     - A 300 um channel, with the correlator allowed below the cluster.
     - Placement run: density map of the channel and the global-route
       overflow there (``runs/``); run 13 routed without overflow.
   * - R9
     - Tile (5, 0) takes its top corners from the previous frame's row,
       and tile (0, y) its left pair from tile (79, y - 1).
     - moderate
     - The corner counts are stated, with per-camera left-corner
       registers.
     - ``+test=frame``: a full 80 x 50 frame, every corner evaluated once
       (CNT_CORNERS = 4131), the last row checked against the model.
   * - R10
     - A footprint at x = 1266 to 1279 fetches bytes up to 1289, past the
       row's end.
     - moderate
     - The origin is clamped to W - 24, and the edge test uses the
       footprint.
     - ``+test=unchecked`` with the ``edges`` case: footprints just inside
       and just outside each edge and corner.
   * - R11
     - A centered bank cluster leaves 577 um in the west for a 683 um tile
       buffer and its capture strip.
     - moderate
     - The cluster is shifted east against the north edge, and the tile
       buffer sits 150 um inside the west edge.
     - Floorplan check in CI (overlap, keep-outs, orientation).
   * - R12
     - The core sized from 0.50 mm2 of synthesized cells reads 48% once
       taps, spares, tree and repair are added.
     - moderate
     - The core is sized from the routed estimate, with the growth factor
       stated.
     - The floorplan check on the placed layout in CI, and ``make
       check-layout`` on the routed layout (45.9% in run 13).
   * - R13
     - A stopped SRAM port clock keeps the tile's last write on port 0 as
       the macro's current access, and the lane run's port 1 read of that
       word is then a read during write, which the macro leaves undefined.
     - serious
     - Each port gate is enabled by its select or its select of the cycle
       before, so every burst ends with a deselected edge. A window bank's
       port 0, selected whenever port 1 reads, takes the select alone.
     - The testbench on RTL and on both revisions' netlists: its
       single-tile latency run (``+test=latency``) and the corner jobs of
       the other runs. With the tile buffer's port 0 on its select alone,
       11 of the 16 runs fail (run 39).
   * - R14
     - The port gates lower the macros' power, not the clock network's, so
       a 27 mW clock goal rested on the tree sizing alone (26.6 to 27.6 mW
       estimated).
     - serious
     - The clock network goal is 28 mW, met by clock network items only:
       level and leaf sizing, and delay cells cut to what the window
       needs.
     - The clock group of the power estimate at the tree stage on release
       1.1's placement (run 38: 32.8 to 25.0 mW), and the sign-off power
       of the routed layout (runs 40 and 41).
   * - R15
     - B0 can resize nothing, and its spare cells cost 1.06 to 1.13 ns on
       the grant, up to 2.38 ns on the count bit's wire and its worst path
       on the read data, so B0 misses 10 ns while A0 and the site check
       pass.
     - serious
     - A0 keeps 1.5 ns through the grant and from count bit 3 and 2.5 ns
       through the STATUS read select and into read data bit 4. The grant's
       inputs and the read selects are registers, and the layout closes
       the read paths with the reserve. B0 is made and timed at 10 ns on
       each trial layout.
     - ``make check-b0`` with the raised bars and its delay-chain bad case,
       the change script's own setup check at 10 ns, and ``gcv_b0_100``
       on the trial layouts (runs 45 to 49) and in run 50.
   * - R16
     - A pick registered from slot states that still show the slot being
       granted as free gives tag 0 to two grants in a row, and a count
       flag from a registered count of 7 lets a ninth window out in B0.
     - serious
     - The lowest and the second lowest free slot are both registered and
       the grant chooses, and each flag is formed from its count's next
       value.
     - The testbench on RTL and both netlists, the allocator testbench
       (two grants in consecutive cycles, a slot freed below the grant in
       the grant's cycle, seven outstanding in B0) on RTL and netlists
       with its three bad cases, and the slot pipeline model with its bad
       variants.
   * - R17
     - About 22,000 um2 lie between the cells and 46% routed utilization,
       and the die is the chip slot, so a fallback that grows the outline
       fails grade 80's die goal.
     - serious
     - The die stays. The area that the 10 ns netlist and the new
       registers add is taken from a trial synthesis and routed layouts
       before the freeze.
     - Runs 44 to 49: 5,540 um2 for the 10 ns netlist and 1,225 to
       2,529 um2 for the registers, 45.9% routed; run 47's reserve on
       every read bit reached 46.0% and was not taken.
   * - R18
     - A register stage in the gather, the crossbar, the correlator and the
       verdict multiplier spends all six spare cycles of the verdict
       latency at both grades.
     - serious
     - The stage cycles are budgeted by unit (specification, section
       9.3). The 10 ns netlist needs no stage, so none is added and six
       cycles stay free.
     - The testbench's latency figure on RTL and both netlists
       (94 cycles).
   * - R19
     - A register group whose load follows the slot grant is gated with
       its enable taken after B0's change point. In B0 the gate's enable
       pin ends the count-bit chain through three spare inverters and a
       multiplexer, and the gate sees the clock about 0.46 ns before its
       registers, so ``gcv_b0_100`` fails setup at the gate while A0's
       site check passes.
     - serious
     - Every register whose load or D input follows the grant stays on
       ungated leaves, and so do the registers that B0's second change
       loads or reads (specification, section 2.4). B0 is made and timed
       at 10 ns on each trial layout before the freeze.
     - The change script's 10 ns setup check on each trial layout (run
       60: -0.562 ns on the first, +1.610 to +2.211 ns once the count was
       placed beside the grant's loads) and ``gcv_b0_100`` sign-off (run
       62: PASS, +1.733 ns on the allocator path).
   * - R20
     - A clock gate placed above a last-level subtree adds about 0.46 ns
       to every sink below it, which leaves the insertion window or pads
       every other branch, and a gate driving several leaf inputs over
       250 um passes the 150 ps clock slew.
     - serious
     - The new gates are leaf cells only: the tree script copies each
       gate once for every cluster of at most six of its registers, and
       the leaf cells under each last-level inverter are counted again.
     - The project's clock check (run 62: 2.649 to 3.144 ns, skew
       0.495 ns), sign-off's clock slew (124.9 ps), and the leaf-cell count
       of the power record, 4 to 15 leaf cells under each last-level
       inverter before (run 59) and 4 to 19 after (run 62).

2 Second review
===============

A second reading of the plan produced the cases below. Each held for the plan
as written, and each is handled in the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - S1
     - The look-ahead after a camera's tile (79, 49) fetches tile (0, 0)
       of the next frame from the old frame, and evaluates its corners with
       the old model.
     - serious
     - No look-ahead after a frame's last tile. Tile (0, 0) is evaluated
       only after its header, once the shadow model is loaded.
     - ``+test=frame`` (look-ahead on, none after tile (79, 49), exact
       look-ahead and corner counts), ``make test-lookahead`` as its bad
       case, and ``+test=model_write``.
   * - S2
     - A discarded look-ahead slot is freed at its last beat while its
       words wait in the write queues, and the reused slot completes early
       with old data.
     - serious
     - A discarded slot is freed when its last word has been written,
       as for COMPLETE.
     - Slot-pipeline model; ``+test=latency`` and ``+test=workload`` with
       mispredicted look-aheads during runs.
   * - S3
     - A one-sided reset of the toggle handshake makes the toggles agree
       and reports a lost write as OKAY, or replays the last access.
     - serious
     - A four-phase handshake, as for R4.
     - ``+test=ahb_resets``.
   * - S4
     - A camera model written over several microseconds is loaded half
       written at tile (0, 0) and used for a whole frame.
     - serious
     - A per-camera COMMIT bit. The shadow model loads only when it is
       set, and then clears it.
     - ``+test=model_write``.
   * - S5
     - Gating only ``rd_req_valid`` in B0 leaves the slot REQUESTED, the
       credit spent and the request removed, so four such events stop the
       link.
     - serious
     - One preserved grant net drives request valid, slot state, credit,
       count and request removal. B0 gates that net.
     - Slot-pipeline model (B0 variant); B0 sign-off and gate
       simulation.

3 Verification findings
=======================

The cases below were found in the testbench and its checks after release
2.0, not in the plan. Each is answered by a check that is seen to fail on a
bad copy of the RTL (``tests/cases/``).

.. list-table::
   :header-rows: 1
   :widths: 5 34 9 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - V1
     - Both resets cut a CTRL write, and the master issues it after them.
       At 10 ns the core is ready by then and applies it, while the AHB
       reset run expected the reset value whatever the response (4 errors
       at 10 ns, runs 50 and 52).
     - moderate
     - The expected CTRL value follows from the transfer's response and
       timing. The outcome after both resets is stated as free in the
       interface document (section 4).
     - ``+test=ahb_resets`` at both grades; ``make ahb-resets`` and
       ``make test-ahb-resets`` (three bad slaves, run 54).
   * - V2
     - A port clock gate held open changes no output, and a missing
       closing edge on a corner memory's port 1 passes every testbench run.
     - moderate
     - A checker bound to both SRAM wrappers counts each gated clock's
       edges against the rule of specification 10.1.
     - ``make port-gates`` (23 runs) and ``make test-port-gates`` (gate
       held open, closing edge missing, test enable missing).
   * - V3
     - No case frees a slot below the granted one in the grant's own
       cycle, where the pick must move to the freed slot.
     - moderate
     - A directed case in the allocator testbench reaches that cycle from
       the ports and checks the tags.
     - ``make alloc`` and ``make alloc-gate``/``alloc-gate-b0``; bad case
       ``alloc_free_below_bad.sed`` in ``make test-alloc``.
   * - V4
     - Control mutants 92, 103 and 104 survive every testbench run on both
       revisions at both grades, and were argued equivalent without proof.
     - minor
     - Mutant 92 is proved equivalent on the corner unit with every input
       free. 104 ended undecided even under assumed inputs, and 103 needs
       the gather datapath, so both stay listed as survivors.
     - ``make mutant-proofs`` and ``make test-mutant-proofs`` (run 57);
       sign-off mutant check at both grades.
