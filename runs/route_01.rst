.. ----------------------------------------------------------------------------
.. route_01.rst : clock tree, routing and first GDS
.. ----------------------------------------------------------------------------

=====================================================
Run 8: clock tree, routing and first GDS
=====================================================

1 Result
========

The placement of the current netlist was taken through ``make cts``,
``make route`` and ``make gds`` to a first GDS (``build/gcv/gcv_final.gds``,
with ``build/gcv/gcv_final.def``). Every stage writes its database and a DEF
beside it. From the placed database to the GDS the flow takes about three
minutes on 8 threads. Setup and hold are met at both corners, the global
route ended without overflow, and the router reported no violations. The
insertion delay of the clk tree misses its window, as section 3 describes.

The table below gives the figures of each stage. Timing is in functional
mode, with the port budgets read again on the built tree. Setup is at the
slow corner and hold at the fast corner, both with the SRAMs' typical views,
so the figures on SRAM paths are estimates. The final figures use the
router's extracted parasitics, not those of sign-off. The tree step reports
its slack before the constraints are read again and repaired (setup
-1.546 ns, hold -4.524 ns), so no figure after its repair is given.

========================= ============ ============== =============
Figure                    Clock tree   Global route   Final
========================= ============ ============== =============
Setup WNS (slow)          n/a          +0.417 ns      +0.710 ns
Setup TNS (slow)          n/a          0              0
Hold WNS (fast)           n/a          +0.106 ns      +0.092 ns
Hold buffers added        161          1,284          none
Overflowing gcell edges   n/a          0              n/a
Router violations         n/a          n/a            0
Antenna nets left         n/a          1              0
Slew and load misses      n/a          6 and 2        2 and 1
Utilization               45.3%        45.5%          45.5%
========================= ============ ============== =============

Utilization counts standard cells with taps (0.699 mm2 at the end) and the
SRAMs (1.804 mm2) over the 5.50 mm2 core, without fill. The block holds
101,724 standard cells besides the fill, of which 47,798 are taps, 1,105
clock buffers and 342 clock gates (242 of them copies that the tree builder
made).

.. image:: route_01.png
   :width: 600

2 Clock tree
============

The clk trunk is three ``clkbuf_16`` spread over 1449 um from the south pin,
up the channel between the corner memories, to a tap at (1275, 1027) um, just
west of the south-west window bank, which covers the core centre. The tree
builder balances everything below that tap, the 100 clock gates' branches
included. The table below gives the late arrivals at the slow corner, from
``flow/clock_report.tcl``.

============== ======= ======================= =========================
Clock, sinks   Pins    After the tree (ns)     Routed and extracted (ns)
============== ======= ======================= =========================
clk, flops     11,284  4.716 to 4.926          4.516 to 4.978
clk, SRAMs     14      4.733 to 4.886          4.525 to 4.873
clk, skew              0.211                   0.462
hclk, flops    84      0.749 to 0.753          0.728 to 0.735
============== ======= ======================= =========================

Skew is within the 0.6 ns limit, and the SRAM clock pins lie inside the
spread of the flops. The insertion delay is 1.3 to 1.8 ns above the window
of 2.6 to 3.2 ns. The flow's own skew figure (2.44 ns) pairs a flop with the
clock pin of the lane clock gate, which is clocked early on purpose, and is
not a skew between registers.

3 Insertion delay
=================

The window cannot be reached by shortening the trunk. The launch clock path
of one gated flop after the tree reads, in part::

    1    0.010    0.055    0.266    1.362 ^ clk_trunk_2/X (sky130_fd_sc_hd__clkbuf_16)
   17    0.112    0.306    0.424    4.392 ^ clkbuf_leaf_149_clk_trunk_tap/X (sky130_fd_sc_hd__clkbuf_8)
    5    0.020    0.135    0.463    4.855 ^ clone_1_u_regs_model_2__stage_21__u_field_u_clock_gate_u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_4)

Ten buffers lie between the tap and that clock gate. The port root buffer
and the trunk take 1.6 ns, and the tree below the tap takes 3.2 ns by
itself, because every branch is padded to the slowest gated branch, which
has a gate and three levels of its own. The table below lists
the trees that were tried, with the late arrivals at the flops after the tree.

============================================== ============== ========= =========
Tree                                           Insertion (ns) Skew (ns) Kept
============================================== ============== ========= =========
gated nets built apart, 8 trunk stages         4.56 to 7.06   2.51      no
plain buffers, 8 trunk stages                  5.27 to 5.48   0.20      no
plain buffers, 3 stages, gate copies           5.23 to 5.47   0.24      no
clock buffers, 3 stages, gate copies           4.72 to 4.93   0.21      yes
clock buffers, sink clusters of 30 and 150 um  4.90 to 5.16   0.26      no
============================================== ============== ========= =========

The tree with the gated nets built apart left the gated branches unbalanced
and took 19,909 hold buffers. Fewer trunk stages did not lower the delay,
because the builder pads the tree below the tap.

Reaching the window needs a shallower gated tree, for example gates placed
at their registers' centres or fewer, larger gated groups, or a target
window that allows for the gates. The port budgets follow the tree, so the
late tree costs no setup at the ports, but the integration notes must carry
the real latency.

4 Routing
=========

The global route adjustments were set in the global route hook only. The
first set (0.45, 0.35, 0.1 and 0.1 on met1 to met4) left 181 gcell edges over
by 232 tracks. Lower values left 9 edges, then one edge of one track at the
east edge next to the south-east window bank, and 0.15, 0.05, 0.05 and 0.05
left none. Detailed routing was started only then, and converged to no
violations in 18 s. Antenna repair with a 30% margin after global route added
91 diodes, and the router's own repair added 129 diodes and 3 jumpers.

The GDS holds the filler cells placed after routing. Metal density fill was
not run (``USE_FILL`` is not set), so the GDS merge took the routed layout
as it stands.

5 Sign-off checks
=================

``signoff run --only placement,routing,antenna`` was run on the final DEF and
GDS. The table below gives its results.

=========== ============================ =========
Check       Items                        Result
=========== ============================ =========
placement   4 of 4                       PASS
antenna     1 of 1                       PASS
routing     6 of 6                       PASS
=========== ============================ =========

The run took 8.7 minutes and gave this verdict, with two notes on the
routing check::

    note: the router's checker skips some LEF58_ENCLOSURE rules of the LEF
    note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    SIGNOFF PARTIAL gcv (not signed off): 3 passed; not run: lock, design, ...

6 Unchecked
===========

Static IR drop, DRC and LVS of the sign-off command, the clock and slack
checks with sign-off's parasitics, and the rest of the sign-off run were not
run. The two slew and one load misses at the end were not looked into. The
equivalence of the routed netlist with the RTL was not checked.
