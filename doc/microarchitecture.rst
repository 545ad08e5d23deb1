=============================
GCV microarchitecture
=============================

1 Hierarchy
===========

``gcv`` holds the reset synchronizers, the seven memory wrappers and five
units. The hierarchy is given in the table below. Every module is in
``rtl/`` in a file of its own name.

================= ================== ============================================
Instance          Module             Content
================= ================== ============================================
u_ahb_slave       gcv_ahb_slave      AHB-Lite slave, handshake to the core
u_regs            gcv_regs           registers, camera models, counters, irq
u_lens_model      gcv_lens_model     fisheye model, one corner per 24 cycles
u_control         gcv_control        tap capture, corner unit, fetch, bank
                                     writer, scheduler
u_datapath        gcv_datapath       gather, four lanes, correlator, verdict
u_win_bank0..3    gcv_sram_512x32    window banks
u_tile_buf        gcv_sram_512x32    tile buffer
u_corner_mem0..1  gcv_sram_256x32    corner caches
================= ================== ============================================

2 Conventions
=============

Every unit runs on ``clk`` with the synchronized core reset, except the HCLK
half of ``gcv_ahb_slave``, whose transfer state takes ``hresetn`` as it
arrives and whose other registers take the synchronized ``hresetn``. Pulses
last one cycle. Fields that travel with a
valid or start signal are meaningful only in that cycle. Cycle counts below
are between the clock edges at which the signals are first sampled high.

A memory wrapper registers its read data at the macro pins, so data addressed
in cycle t is presented in cycle t + 2. Port 0 of a window bank is driven by
the bank writer in ``gcv_control``, which passes the gather's port 0 reads
through and writes only in cycles in which the gather does not read that
bank.

Each wrapper also gates the clock of each macro port, as the specification
gives in its section on port clocks. The gates change no cycle of the
wrapper's ports: a select still reaches the macro in its own cycle, and the
read data still arrives in cycle t + 2.

3 Internal interfaces
=====================

3.1 Lens model
--------------

``start`` is accepted in a cycle in which ``ready`` is high. ``camera``, ``u``
(0 to 1280), ``v`` (0 to 800) and ``tag`` are taken with it, and ``done``
returns ``sx``, ``sy`` and the tag later, in the order of the starts.
``ready`` is high at least once every 24 cycles while starts are waiting.
``busy`` is high while any corner is in flight. The shadow model of a camera
is read while its corner is in flight, so the control unit loads a shadow
model only while ``busy`` is low.

3.2 Lane runs
-------------

``run_start`` is given in a cycle in which ``run_ready`` is high, with the slot,
tile entry, window origin, the four corners (each ``{sy, sx}``), and the tile's
camera and position. The datapath raises ``run_slot_release`` with the slot
after the run's last window-bank read, and ``run_entry_release`` with the
entry after its last tile-buffer read. ``run_ready`` is high again as soon
as the run has issued its last block.

The gather registers its port 0 reads (``gather_p0_read``, ``gather_p0_addr``,
one bit and nine address bits per bank). ``write_stall`` is a register of the
bank writer. A cycle in which it is high is followed by a cycle in which the
gather makes no read, so port 0 is free for writes then. The bank writer
writes a bank in any cycle in which ``gather_p0_read`` of that bank is low.

3.3 Verdicts and events
-----------------------

``verdict_valid`` retires a checked tile with its test results, five sums and
identity. The ``ev_retire_*`` pulses retire a tile unchecked with its reason
and identity. Both may occur in one cycle, and then LAST_TILE takes the
checked tile. The other ``ev_*`` signals are pulses that count an event.

3.4 Register access
-------------------

The slave's core half raises ``reg_valid`` for one cycle with ``reg_write``,
``reg_addr`` and ``reg_wdata``. A write takes effect at that edge. The
register file presents ``reg_rdata`` from a register in the following cycle
and holds it until the next access.

The slave also decodes the AHB address in its address phase, one-hot by
word (address bits 6:2) and by 128-byte block (bits 11:7, blocks 0 to 5),
and for the STATUS word alone. The register file loads these decodes on
``reg_load``, the edge that loads ``reg_addr``, into its read selects and
into ``status_read_select``. The read data is then an AND-OR of register
values under registered selects, which keeps the 2.5 ns that B0's
UNCHECKED bit needs at 10 ns. The decodes cross from ``hclk`` exactly as
``reg_addr`` does, held in their bus-side registers while the request is
high.

4 Latency contract
==================

The verdict budget of 98 cycles is divided between the units as given in the
table below, with T0 as defined in the specification.

============================================ ================ ======
From                                         To               Cycles
============================================ ================ ======
T0                                           ``run_start``    4
``run_start``                                ``verdict_valid`` 92
``verdict_valid``                            ``irq`` high     2
============================================ ================ ======

4.1 Unit pipelines
------------------

The pipelines of the two arithmetic units are summarized in the tables below.
The lens model moves each corner through four stations, one per 24-cycle
frame, and gives every product a fixed issue slot on its one multiplier, so
corners in flight never compete for a resource.

================ ==========================================================
Cycles           Lens model step, after the accepting edge
================ ==========================================================
0 to 18          nine rotation products, then zk
10 to 26         first vectoring (azimuth)
27 to 43         second vectoring (angle from the axis)
44 to 64         t, four Horner steps, td and tk
65 to 81         rotation by the azimuth
82 to 88         sx and sy
90               ``done``
================ ==========================================================

The datapath counts from the edge that samples ``run_start``. Block k runs
k cycles behind block 0, and each stall cycle adds one.

================ ==========================================================
Cycles           Datapath step
================ ==========================================================
0 to 1           corner differences, lane start positions
2 to 3           block 0 sample positions, smallest tap row and word, bank
                 addresses
4                eight window-bank reads
6                crossbar and tap select
7 to 8           tile-buffer read, horizontal and vertical interpolation
9 to 10          products and carry-save accumulation
68, 71           slot release, entry release
74               sums resolved with prefix adders
75 to 87         verdict arithmetic on one shared multiplier
88               ``verdict_valid``
================ ==========================================================

A new run can start in the cycle after the last block leaves the lanes, so
back-to-back runs are 65 or 66 cycles apart.

5 Preserved nets
================

The nets in the table below carry the B0 changes and keep their names
through synthesis (``(* keep *)``).

===================================== =======================================
Net                                   Use in B0
===================================== =======================================
``u_control.u_fetch.alloc_grant``     gated with ``outstanding_count < 8``
``u_control.u_fetch.outstanding_count``  the register that gates it
``u_control.u_scheduler.retire_size_pulse``, ``retire_edge_pulse``
                                      set STATUS bit 4
``u_regs.status_w1c_strobe``          clears STATUS bit 4
``u_regs.status_read_select``         returns STATUS bit 4
===================================== =======================================
