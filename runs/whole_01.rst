.. ----------------------------------------------------------------------------
.. whole_01.rst : first whole sign-off run, on the layout of run 8
.. ----------------------------------------------------------------------------

=====================================================
Run 9: first whole sign-off run
=====================================================

1 Result
========

``signoff run signoff/gcv.toml -D layout=build/run8`` judged the routed
layout of run 8 in both modes at every corner. It took 50 minutes on 6 cores
and ended::

    SIGNOFF FAIL gcv (not signed off): 20 passed; failed: gatesim, equiv, rtl,
    structure, crossings, power, ir, parasitics, electrical, record

The layout passed lock, design, size, bench, coverage, mutants, antenna,
grid, placement, routing, macros, slack (45 items, setup 0.970 ns, hold
0.086 ns), corners, clocks, sdc, constrained, exceptions, LVS and DRC. The
table below gives each failure class and what it called for.

=================== ============================================= ==============================================
Check               Report line                                   Cause and fix
=================== ============================================= ==============================================
rtl, structure,     ``Cannot add cell \clk_trunk_0 because a      The trunk script named each net after the
crossings, equiv,   signal with the same name was already         buffer that drove it. Verilog allows no
gatesim, power, ir  created``                                     net and instance of one name, so the final
                                                                  netlist could not be read. The new tree
                                                                  names its nets ``NAME_clock`` (run 10).
parasitics          ``18 of 56042 loaded nets have no or partial  The scan port buffers carried the port's
                    parasitics: scan_out[0], scan_out[1] ...``    bracketed name (``scan_out[0]_buffer``),
                                                                  which parasitics readers take for a bus bit,
                                                                  and sat at the chain's last flop, so the port
                                                                  net ran 700 um along the die edge. The buffers
                                                                  now sit at the pins, named
                                                                  ``scan_out_buffer_0``.
electrical          ``slew ... rebuffer6056/A 1.935 ns``,         A small input port buffer drove a long net
                    ``capacitance ... input317/X 238.1 fF``       (repair leaves port buffers alone), fixed in
                                                                  run 12; ``port_buffers``: three scan inputs
                                                                  met flops directly, and every scan input now
                                                                  has a buffer at its pin.
record              ``runs/signoff.csv has no row for gcv``       The figures were first recorded in run 11.
=================== ============================================= ==============================================

2 Not checked
=============

Because the netlist could not be read, equivalence, crossings, gate
simulation, power and IR drop were not judged on this layout. The clk
insertion delay (4.52 to 4.98 ns) was outside the window, as run 8 records.
