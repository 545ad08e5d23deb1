========================
GCV verification plan
========================

1 Testbench
===========

The self-checking testbench ``tb/gcv_tb.sv`` drives the block through its
ports only. It holds a tap driver fed from the case files, an AHB-Lite master
on HCLK, and a model of the read-link fabric (``tb/gcv_tb_fabric.sv``) with a
request queue of ``RD_CREDITS`` entries, a random latency per request, beats
interleaved between tags, a mask that holds back the beats of chosen tags and
protocol checks on every request. The fabric returns the source pattern of the
case files, and it is reset by ``rst_n`` with the block. The SRAM macros are
simulated by models with the kit's ports and timing (``tb/models/``), which
return an unknown value for a read of the word that port 0 writes in the same
cycle.

Expected results come from the bit-exact reference model
(``model/gcv_model.py``) through the generated cases in ``tests/cases/``. A
tile marked for a check of its own is sent alone, and LAST_TILE, the five sums,
STATUS, FAULT_TILE and ``irq`` are compared once it is retired. Every case
ends with the counters compared against the model's totals, and with the link
idle: no slot requested and every credit returned.

The port clock gate check (``tb/gcv_port_gate_check.sv``) is bound to both
SRAM wrappers. At every edge of ``clk`` it compares the rising edges of each
gated port clock with the rule of section 10.1 of the specification, using
its own model of the previous select. ``make port-gates`` runs it on the RTL
in the twelve runs at 12.5 ns and in eleven at 10 ns, leaving out the AHB
reset run, which fails there on its own. ``make test-port-gates`` must see
it fail on copies of the RTL with the tile buffer's port 0 gate held open,
with the corner memories' port 1 closing edge removed, and with the test
enable removed from the port 0 gates of the 512-word memories.

2 Runs
======

The runs are listed in ``design.json`` and in the table below, with the
requirements and review findings that each covers.

================================ ============================================ ==================
Run                              Content                                      Covers
================================ ============================================ ==================
``+test=basic +seed=1``          reset values, register access, sizes other   registers, AHB
                                 than a word, tap ignored while disabled,
                                 12 tiles one by one
``+test=faults +seed=2``         mean and correlation faults, flat, nearly    R2, ``irq``
                                 flat and flat-against-textured tiles,
                                 FAULT_TILE, ``irq`` under five enable
                                 patterns, each threshold on its edge
``+test=unchecked +seed=3``      SIZE and EDGE at every edge and corner, a    R5, R10
                                 look-ahead onto an edge tile, clamped
                                 origins
``+test=workload +seed=4``       160 tiles of four interleaved cameras, one   throughput,
                                 every 128 cycles; prints                     power activity
                                 ``FIGURE tile_interval_cycles``
``+test=latency +seed=5``        isolated tiles on look-ahead windows,        R1
                                 fabric latency 0 to 200; prints
                                 ``FIGURE verdict_latency_cycles``
``+test=scatter +seed=6``        non-raster order, credit bursts, stray and   R7
                                 surplus beats, a surplus credit
``+test=drops +seed=7``          stalled fabric, tiles dropped in mid-row,    R6, S2
                                 no false fault
``+test=model_write +seed=8``    model rewritten and committed in mid-frame,  R6, S1, S4
                                 registers written without COMMIT
``+test=frame +seed=9``          a full 80 x 50 frame, look-ahead turned on   R9, S1
                                 by the run, 4131 corners, 80 look-aheads
                                 used (one at a row end), none wasted, none
                                 past the frame end
``+test=resets +seed=10``        resets at 60 ns from a random start, an      R3, reset rules
                                 access after each reset, ``rst_n`` alone in
                                 mid-traffic, ``hresetn`` alone, both
                                 together, writes and reads on the first
                                 and second HCLK edge after ``hresetn``
                                 alone in mid-traffic and after both resets
                                 at five phases of the core clock, eight
                                 entries against a ninth tile, the reset
                                 bypass in test mode
``+test=ahb_resets +seed=11``    each reset swept over every cycle of a       R4, S3
                                 write and a read, outcomes counted per
                                 sweep
``+test=slots +seed=12``         four cameras in raster order against held    slots, S2
                                 responses, abandoned tiles, all twelve
                                 slots in use with slot 10 granted after
                                 the last word of slot 8, twelve
                                 outstanding, eight entries waiting; prints
                                 ``FIGURE outstanding_slots``
================================ ============================================ ==================

In the slots run the fabric holds back the beats of chosen tags, so the slots
fill in the order that the allocator gives (section 6.2 of the
specification), and the run fails unless STATUS shows twelve slots
outstanding at once.

The AHB reset run has five sweeps of 46 points: ``hresetn`` cutting a write
and a read, ``rst_n`` cutting a CTRL write and an ID read, and both resets
cutting a CTRL write. The expected CTRL value of a point follows from the
transfer's own response and timing. A write that both resets cut and that
was answered OKAY after them must hold the written value 0x1, read once the
core is ready and again 30 HCLK cycles later. A write answered ERROR or
abandoned, or answered OKAY before the resets, must leave the reset value
0x2. At the end of each sweep the run prints how many points ended each
way. The counts of the sign-off command's bench runs at both grades (run 66)
are given in the table below. A point ended before the reset when its
transfer was answered before the reset was asserted, and after it when the
master took its address phase after the release.

===== ============================================ ============================================
Sweep 80 MHz (12.5 ns)                             100 MHz (10 ns)
===== ============================================ ============================================
0     21 OKAY before, 3 OKAY after, 22 abandoned   23 OKAY before, 2 OKAY after, 21 abandoned
1     22 OKAY before, 2 OKAY after, 22 abandoned   23 OKAY before, 2 OKAY after, 21 abandoned
2     21 OKAY before, 11 OKAY across, 14 ERROR     23 OKAY before, 9 OKAY across, 14 ERROR
3     23 OKAY before, 8 OKAY across, 15 ERROR      23 OKAY before, 9 OKAY across, 14 ERROR
4     23 OKAY before, 2 ERROR after, 21 abandoned  23 OKAY before, 2 OKAY after, 21 abandoned
===== ============================================ ============================================

The project's simulator draws other random offsets from the same seed, so
``make ahb-resets`` gives counts that differ by one to three points (run 65).
Its sweep 4 took three transfers after both resets at each grade, one OKAY
and two ERROR at 80 MHz and two OKAY and one ERROR at 100 MHz, and its
sweep 0 has one point that ``hresetn`` abandoned before the reset, because
the reset was asserted on the HCLK edge that would have ended the transfer.

The resets run places a write and a read on the first and on the second
HCLK edge after the release, four times with ``hresetn`` alone while tiles
stream and twenty times with both resets at 60 ns, at each of the five
phases of the core clock that repeat every five HCLK edges at 80 MHz. Each
response is checked, and the register is read afterwards and after a second
write 30 HCLK cycles later, so that a replay of the first write would show.
With ``hresetn`` alone every access ends OKAY. After both resets the
sign-off command's runs (run 66) found the counts below, together with the
first write after both resets from the start state.

======= ========================= =========================
Grade   Writes, OKAY and ERROR    Reads, OKAY and ERROR
======= ========================= =========================
80 MHz  8 and 3                   8 and 2
100 MHz 11 and 0                  10 and 0
======= ========================= =========================

``make ahb-resets`` runs the AHB reset run on the RTL at both periods, and
``make test-ahb-resets`` applies three bad cases to a copy of the slave and
sees the run fail at both. ``make test-ahb-release`` does the same for the
resets run, with a slave whose transfer state leaves reset with the
synchronized ``hresetn``. ``make test-lookahead`` runs the frame run on two
copies of the corner unit, one that starts a look-ahead after tile (79, 49)
and none after any other tile (79, y), and one that starts none after any
tile of column 79, and sees it fail on both.

============================ ================================= =========================================
Bad case                     Fault                             Failing lines (runs 65 and 68)
============================ ================================= =========================================
``ahb_error_replayed``       a write answered ERROR is         ``sweep 2 at 1.4 ns: CTRL later: 0x004
                             replayed once the core is ready   reads 0x00000001, expected 0x00000002``
                                                               at 12.5 ns, the same at -13.8 ns at
                                                               10 ns
``ahb_okay_dropped``         OKAY for a transfer that found    ``sweep 2 at -13.8 ns: OKAY for a
                             the core not ready, which is      transfer that rst_n cut before the core
                             dropped                           could take it`` at both periods
``ahb_write_dropped``        the core acknowledges and drops   ``sweep 4 at -13.4 ns: CTRL after rst_n:
                             every write in its first 16       0x004 reads 0x00000002, expected
                             cycles after it is ready          0x00000001`` at both periods
``ahb_release_late``         the slave's transfer state        ``read at HCLK edge 2 after hresetn
                             leaves reset with the             answered OKAY with 0x00000000, register
                             synchronized ``hresetn``, two     holds 0x00001111`` at both periods
                             HCLK edges late
``lookahead_frame_end``      a look-ahead after tile (79, 49)  ``frame: CNT_CORNERS is 4133, expected
                             and none after any other tile     4131``, ``frame: 4001 read requests for
                             (79, y)                           4000 checked tiles, expected one each``
                                                               and ``frame: CNT_LOOKAHEAD_USED is 79,
                                                               expected 80 (1 at row ends)``, at 12.5 ns
``lookahead_row_end``        no look-ahead after any tile of   ``frame: CNT_LOOKAHEAD_USED is 79,
                             column 79                         expected 80 (1 at row ends)`` at 12.5 ns
============================ ================================= =========================================

The sign-off command runs the bench in the simulator for the bench,
coverage, mutant and gate-level checks. The twelve runs took 25 s together in
the grade 80 sign-off run of run 69, most of it the full frame.

3 Netlist simulations
=====================

Three simulations of the routed netlist are the project's own, in
``tb/gate.mk``, ``tb/alloc.mk`` and ``tools/tools.mk``, and run in
``make signoff``.

* ``make scan-shift`` traces each scan chain from its scan input through
  the scan data pins, buffers and inverter pairs to its scan output, then
  shifts a pseudo-random pattern through all chains at 25 MHz in shift mode
  and checks every bit at the traced length.
* ``make four-state`` starts the netlist from unknown values, asserts both
  resets for their minimum length, and fails if ``irq``, ``rd_req_valid``,
  ``ahb_hreadyout`` or ``ahb_hresp`` is unknown afterwards. Data outputs are
  defined only with their valid, and ``scan_out`` only in shift mode, so
  they are listed without failing the check.

* ``make alloc-gate`` and ``make alloc-gate-b0`` run the allocator
  testbench (``tb/gcv_alloc_tb.sv``), which drives the block through its
  ports alone with the locked fabric model. With the responses of four
  tiles held, the credits run out, two requests queue, and once the credits
  return the two grants must come in consecutive cycles with the two lowest
  free tags, after which every tile must pass. With seven windows
  outstanding and two requests queued, A0 must grant both and B0 exactly
  one, and B0 must hold the ninth request until a window completes. In the
  last case (``freed below``) an abandoned tile's window on slot 0 waits
  for its last beat while four queued requests are granted in consecutive
  cycles, and the beat is released so that slot 0 goes FREE in the cycle
  of the second grant. That grant must take tag 6 and the next one tag 0,
  which places the free in the grant's own cycle from the ports alone. The
  same bench runs on the RTL of both revisions (``make alloc``, in CI).

Each has a committed bad case in ``tests/cases/`` that its test target must
see fail. The allocator's are a pick that keeps the granted slot, which
gave one tag to two grants, a pick that always moves to the second lowest
free slot (``alloc_free_below_bad.sed``), which gave tag 6 to two grants in
the ``freed below`` case, and a B0 limit read from a copy of count bit 3
taken a cycle late, which let a ninth window out (``make test-alloc``).
Both run with the kit's functional cell models and no delays, so hold in
the chains is left to the shift-mode timing of the sign-off command.

4 Gaps
======

The checks that the testbench does not make are listed below.

* The tiles of the ``step`` case that are unchecked for STEP alone come from
  register values that no physical camera has. No physical camera model
  was found that gives one.
* Stepping B0 has its own bench, the A0 bench with a patch that adds the
  outstanding-limit and UNCHECKED cases in four of the twelve runs (the
  sign-off command allows no more runs). Its ``slots`` run puts slots 8 to
  11 in use under the limit of eight by letting later windows complete
  first, which kills mutants 10 and 32 on B0 as A0's twelve-slot run does
  on A0. The B0 bench reads STATUS after each tile of the
  ``step`` case, so a STEP tile that set UNCHECKED would fail it.
* A port clock gate that is open more often than it must be changes no
  output, so the testbench cannot see it. The sign-off command sets aside
  the mutant that holds the tile buffer's port 0 gate open for that
  reason. Such a fault is found by the port clock gate check and in the
  workload's power. A gate that is closed too often is caught by the
  testbench only where it leads to a read during write. Every run still
  passes without the corner memories' port 1 closing edge, which only the
  port clock gate check finds.
* The sign-off command draws its mutants from the netlist, so the draw
  changed with release 2.3's slave. In that draw (run 66) the survivors
  are 5, 29, 92, 100 and 101 on A0, and 29, 92, 100 and 101 on B0.
  Control mutants 100 and 101 are release 2.1's 103 and 104 under new
  numbers, each argued to change no output and not proved: the proof of 101 on the scheduler ended undecided
  even under assumed inputs in release 2.1, and 100 needs the gather
  datapath with the macro's read data modelled. Mutant 92, the fit test fed
  outside its state, was proved equivalent on the ungated corner unit in
  release 2.1. Its proof on the gated corner unit (``make mutant-proofs``)
  is recorded in ``runs/gating_02.rst``.
* Mutant 29 takes the reset off the second stage of the slave's
  ``core_ready`` synchronizer. Without it, the stage loads the first
  stage's reset value 1 at every HCLK edge while the synchronized
  ``hresetn`` is low, and at least one such edge comes before the transfer
  state first reads the stage, two edges after ``hresetn`` rises, in
  functional and in test mode. It therefore changes no output. This is
  argued, not proved by a tool.
* Mutant 32 of release 2.2's draw drops entry 0 from entry 4's dispatch
  pick. The workload never holds entries 0 and 4 eligible together, so the
  testbench cannot see it.
  The scheduler's dispatch proof (``make dispatch-proof``) shows that the
  pick holds exactly one oldest eligible entry in every state reachable
  from reset, and finds mutant 32's counterexample in five cycles
  (``make test-dispatch-proof``).
* Mutant 5 counts a lens start in every cycle without one, so the corner
  unit's count of corners in flight is wrong. The count only holds back a
  start while four corners wait in the result queue, which never happens in
  the testbench, because the lens model takes 24 cycles a corner and the
  results are taken at once. The mutant delays starts by a few cycles and
  would let a fifth corner in only under that back-pressure. No check of
  the project finds it.
* The frame run's count of look-aheads holds because the testbench sends a
  one-by-one tile's successor only after the tile is retired, by which time
  its look-ahead job has ended. No run aims at a camera's next header
  arriving while that camera's look-ahead job still waits in the job
  queue, and whether one meets that case by chance is not measured. The
  specification (section 5.2) gives the settling of a record only from the
  header's side.
* The four-state check covers one reset case only: both resets together,
  with idle inputs.
* The allocator testbench cannot bring two grants together for the first
  tiles after reset. The credit counter then holds ``RD_CREDITS`` (4) and
  all twelve slots are FREE, so the credit and free-slot flags stay set
  until four requests wait at the fabric, and each request is granted in
  the cycle after the corner unit pushes it. The corner unit pushes one
  request at the end of a job, and a job takes at least twelve cycles
  (settle, gather, eight fit-test steps and the done cycle), so the first
  two grants are at least twelve cycles apart. Two requests wait together
  only while a flag is clear, which is why the testbench holds four
  requests in the stalled fabric to spend the credits, or reaches the B0
  limit. It does not aim at all twelve slots busy.
* Chains 2 and 4 end on flops without reset, so their scan outputs are
  unknown after reset in functional mode, which the interface allows.
