.. ----------------------------------------------------------------------------
.. checks_01.rst : the project's own checks and their bad cases
.. ----------------------------------------------------------------------------

=====================================================
Run 15: own checks on run 13
=====================================================

1 Checks
========

The sign-off command does not measure the insertion-delay window, the
routed utilization, the spare groups, the respin sites, the scan shift or
the netlist's state after reset. ``make signoff`` runs a script of the
project's own for each after the sign-off run. The table below gives their
results on the layout of run 13. The clock and respin checks read the
sign-off extraction of the slow corner.

=============== =============================================== ===========
Target          Result on run 13                                Verdict
=============== =============================================== ===========
check-clock     clk 2.768 to 3.232 ns, skew 0.464 ns;           FAIL
                hclk 0.77 to 0.80 ns
check-layout    utilization 46.1%, core 2708 x 2032 um (4:3);   FAIL
                249 spare groups, complete, 3.47%; nearest
                neighbour within 146.6 um; 50 of 142,185
                points up to 81.5 um from a group
check-b0        preserved nets and registers present;           PASS
                allocator slack 2.016 ns; 6 groups within
                150 um of the allocator, 5 of the registers
scan-shift      8 chains (84 flops on hclk, 1,630 or 1,631 on   PASS
                each clk chain) shift 3,326 cycles at 25 MHz
four-state      irq, rd_req_valid, ahb_hreadyout, ahb_hresp     PASS
                known after reset; scan_out[2] and [4] unknown,
                reported only
=============== =============================================== ===========

On run 16, with the tree aimed 0.08 ns earlier, check-clock passes (2.670 to
3.097 ns, skew 0.427 ns) and utilization reads 46.0%, which passes; the
spare reach misses as in run 13 and stands in ``signoff/pending``.

2 Bad cases
===========

Each check was seen to fail on a bad input. The table below names the input
and the finding that its test target requires.

======================== ====================================== ===========================================
Target                   Bad input                              Finding
======================== ====================================== ===========================================
check-clock              the layout of run 8                    ``FAIL clk insertion 4.515 to 4.977 ns``
test-clock-check         clock pins and the hclk tree cut       ``85 register clock pins without a clock``,
                                                                ``hclk reaches no flop or macro clock pin``
test-layout-checks       rows above 1800 um removed; a NOR2,    utilization 51.8% and aspect 1.515; the
                         a flop's clock and reset changed;      wrong group members; spacing over 150 um;
                         a 220 um circle of groups removed;     0.88% of spare area
                         every spare flop removed
check-layout             the layout of run 8                    7.6% of the standard-cell area out of reach
test-b0-check            spares within 200 um of the allocator  ``0 spare groups within 150 um of the
                         and the STATUS read select's loads     allocator``, ``net u_regs.status_read_select``
                         removed
test-scan-shift          one flop's scan enable tied low        chain 3: ``1696 bits wrong``
test-four-state          the set pin of the flop behind         ``UNKNOWN ahb_hreadyout``, ``ahb_hresp``
                         ``ahb_hreadyout`` tied off
======================== ====================================== ===========================================

3 Notes
=======

The clock check compares the capacitance that the timer loads on every
clock net with the SPEF's own total, because the timer drops a net's whole
parasitic network without an error when an instance shares its name, which
the layout of run 8 did. The scan tracer follows inverter pairs, because
timing repair replaced a few chain links with two inverters; a first
version that followed buffers only reported 9,036 flops off the chains of
an intact netlist. The scan shift and four-state simulations use the kit's
functional cell models without delays, so hold in the chains rests on the
shift-mode timing of the sign-off run.
