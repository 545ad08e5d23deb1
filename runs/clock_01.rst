.. ----------------------------------------------------------------------------
.. clock_01.rst : the clk tree built by the flow's own script
.. ----------------------------------------------------------------------------

=====================================================
Run 10: clk tree by script
=====================================================

1 Cause
=======

The stock tree builder of run 8 gave 14 to 17 cells on every path from the
pin: a binary tree below a central tap, padded throughout to the deepest of
342 clock gate branches. At the slow corner a ``clkbuf_16`` stage costs at
least 0.19 ns and 0.4 to 0.7 ns with a long load, so the insertion reached
4.5 to 5.0 ns against the window of 2.6 to 3.2 ns. Trunk length and stage
count of that builder did not move it (run 8).

2 Trials
========

Each tree was built on the placed database of run 8 and timed with placement
parasitics, the late arrival at the slow corner with the 5% derate, at every
flop and macro clock pin. The table below lists them in order, with what
each showed.

================================================== ============== ======== =================================
Tree                                               Insertion (ns) Skew (ns) Finding
================================================== ============== ======== =================================
stock builder (run 8)                              4.72 to 4.93   0.21     binary, padded to the gates
clusters bottom-up, clkbuf_16, fanout 8            3.66 to 4.93   1.27     top nets too long, slews to 1 ns
clusters bottom-up, fanouts 8 then 4 with spans    4.04 to 4.99   0.96     one more level costs more
top-down from the pin, 2x2x4x4x8, at centres       2.91 to 4.27   1.36     paths zig-zag round the macros
same, branch halfway from entry point to centre    2.53 to 3.62   1.09     paths head for their leaves
same, cuts may move 8% to avoid spanning a macro   2.56 to 3.53   0.97
same, 4x4x4x4                                      2.58 to 3.49   0.91     six stages, each slower
2x2x4x4x4 of clkinv_16                             2.03 to 2.77   0.74     an inverter stage takes half
same, with branch and leaf padding, root delay     2.74 to 3.00   0.27     kept
================================================== ============== ======== =================================

Moving the ``clk`` pin from x = 913 um to the centre of the south edge was
tried on the same tree and changed the latest sink by 0.04 ns, so the pin
stayed. Gated and ungated registers were found to spread alike (2.64 to 3.49
and 2.58 to 3.44 ns), so the gate delay was not the cause of the skew.

3 Tree kept
===========

``flow/clock_tree.tcl`` builds the tree before the tree step, which only keeps
it. The specification (section 13) gives its structure. Two faults of the
first build were found and fixed before routing: the hclk root was an
inverter, which would have clocked the AHB slave on the falling edge, and the
padding cells' delays were taken from tables without the load of a
``clkinv_16`` input, so a ``clkbuf_1`` gave 0.72 ns in place of 0.24 and the
rounds overshot. The delay tables now hold each cell's delay into its real
load, and the script checks that the count of inverting levels is even.

4 Routed figures
================

The table below gives the clk insertion of the routed layouts that followed,
from the project's clock check with the router's extraction and, where a
sign-off run was made, with the sign-off extraction.

======== ========================= ========================== =========================
Run      Router's extraction (ns)  Sign-off extraction (ns)   Skew, sign-off (ns)
======== ========================= ========================== =========================
11       2.598 to 2.975            2.776 to 3.102             0.326
13       not measured              2.768 to 3.232             0.464
16       not measured              2.670 to 3.097             0.427
======== ========================= ========================== =========================

The sign-off extraction reads the tree about 6% slower than the router's.
In run 13 the gate copies of 6 registers widened the spread, and the latest
sinks came 0.032 ns over the window. Run 16 aims the tree 0.08 ns earlier
and meets it.
