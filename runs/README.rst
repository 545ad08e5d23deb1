.. ----------------------------------------------------------------------------
.. README.rst : table of the gcv implementation runs
.. ----------------------------------------------------------------------------

================
gcv runs
================

1 Runs
======

Each run that decided something has a record beside this table. Timing is
at placement, with ideal clocks and placement parasitics, in functional mode:
setup at the slow corner (ss, 1.60 V, 100 C) and hold at the fast corner.
The SRAMs have a typical view only, so every figure on an SRAM path is an
estimate. Overflow comes from a trial global route on met1 to met4. Run 8
is timed with propagated clocks and the router's extracted parasitics, its
overflow is that of the flow's global route, and its DRC count is the
router's. Runs 9 and 11 to 13 are timed by the whole sign-off run, with its
own extraction, and their DRC column gives the sign-off DRC check.

The table below lists the runs in order.

===== ========================= ============= ========= ======== ========= ====================== ===== ===========================
Run   Record                    Stage reached WNS (ns)  TNS (ns) Hold (ns) Overflow               DRC   Area
===== ========================= ============= ========= ======== ========= ====================== ===== ===========================
1     ``synth_01.rst``          synthesis     +0.002    0        n/a       n/a                    n/a   44,283 cells, 0.489 mm2
2     ``place_01.rst``          placement     +0.470    0        +0.060    7 edges, 7 tracks      n/a   47.0% of 5.23 mm2 core
3     ``place_02.rst``          placement     +0.497    0        +0.052    14 edges, 15 tracks    n/a   44.8% of 5.50 mm2 core
4     ``equiv_01.rst``          equivalence   n/a       n/a      n/a       n/a                    n/a   no answer in 1420 s
5     ``equiv_02.rst``          equivalence   n/a       n/a      n/a       n/a                    n/a   proved equal in 26 s
6     ``bench_01.rst``          testbench     n/a       n/a      n/a       n/a                    n/a   11 runs pass, 27 s
7     ``mutants_01.rst``        mutants       n/a       n/a      n/a       n/a                    n/a   26 of 30 and control pass
8     ``route_01.rst``          GDS           +0.710    0        +0.092    0 edges                0     45.5% of 5.50 mm2 core
9     ``whole_01.rst``          sign-off      +0.970    0        +0.086    0 edges                pass  netlist unreadable, 10 fail
10    ``clock_01.rst``          clock tree    n/a       n/a      n/a       n/a                    n/a   2.74 to 3.00 ns estimated
11    ``route_02.rst``          sign-off      +1.085    0        +0.074    0 edges                pass  45.8%, 5 checks fail
12    ``route_02.rst``          sign-off      met       0        met       0 edges                n/a   45.9%, 2 checks fail
13    ``route_02.rst``          sign-off      +0.722    0        +0.078    0 edges                pass  46.1%, 2 checks fail
14    ``bench_02.rst``          testbench     n/a       n/a      n/a       n/a                    n/a   12 runs pass, mutants pass
15    ``checks_01.rst``         own checks    n/a       n/a      n/a       n/a                    n/a   3 of 5 pass, bad cases fail
16    ``route_02.rst``          partial       +0.501    0        +0.085    0 edges                n/a   46.0%, 4 checks run, pass
17    ``route_02.rst``          GDS           n/a       n/a      n/a       0 edges                n/a   46.5%, not kept
18    ``floorplan_01.rst``,     partial       +1.030    0        +0.097    0 edges                n/a   45.9%, 4 checks run, pass
      ``spares_01.rst``
19    ``ir_01.rst``             IR drop       n/a       n/a      n/a       n/a                    n/a   0.345% VDD, 0.350% VSS
20    ``sram_01.rst``           STA           +2.515    0        n/a       n/a                    n/a   SRAM derate 2.0, estimate
21    ``whole_02.rst``          sign-off      +1.031    0        +0.097    0 edges                pass  29 checks pass, record fails
22    ``mutants_02.rst``        mutants       n/a       n/a      n/a       n/a                    n/a   30 of 30 and 17 of 20
23    ``step_01.rst``           model search  n/a       n/a      n/a       n/a                    n/a   3 STEP-only tiles
24    ``bench_b0_01.rst``       testbench     n/a       n/a      n/a       n/a                    n/a   B0: 12 runs, mutants pass
25    ``eco_b0_01.rst``         ECO           +0.393    0        +0.275    0 violations           n/a   B0: 3 and 16 gates, 1 flop
26    ``xor_01.rst``            XOR, map      n/a       n/a      n/a       n/a                    n/a   29 base layers equal
27    ``whole_02.rst``          sign-off      +1.030,   0        +0.097    0 edges                pass  A0 and B0 SIGNOFF PASS,
                                              +0.545 B0                                                  equiv-b0 no answer
28    ``bench_b0_02.rst``       testbench     n/a       n/a      n/a       n/a                    n/a   B0: 30 of 30 mutants
29    ``equiv_03.rst``          equivalence   n/a       n/a      n/a       n/a                    n/a   B0 routed proved equal
30    ``release_01.rst``        sign-off      +1.030,   0        +0.097    0 edges                pass  release 1.0: A0 and B0
                                              +0.545 B0                                                  SIGNOFF PASS, 25 steps pass
31    ``release_01.rst``        release       +1.030,   0        +0.097    0 edges                pass  --release: A0 and B0
                                              +0.545 B0                                                  SIGNOFF PASS
32    ``grid_01.rst``           grid check    n/a       n/a      n/a       n/a                    n/a   release 1.0: via4 1.096 of
                                                                                                         its limit, fails
33    ``grid_01.rst``           IR drop       n/a       n/a      n/a       n/a                    n/a   via4 0.402, placement moved
34    ``grid_01.rst``           IR drop, XOR  n/a       n/a      n/a       n/a                    pass  via4 0.401, only via4 and
                                                                                                         met5 differ
35    ``release_02.rst``        sign-off      +1.030,   0        +0.097    0 edges                pass  release 1.1: A0 and B0
                                              +0.545 B0                                                  SIGNOFF PASS, 28 steps pass
36    ``release_02.rst``        release       +1.030,   0        +0.097    0 edges                pass  --release: A0 and B0
                                              +0.545 B0                                                  SIGNOFF PASS
37    ``power_01.rst``          power record  n/a       n/a      n/a       n/a                    n/a   release 1.1: 129.5 mW, clock
                                                                                                         network 31.2 mW
38    ``power_02.rst``          clock tree    n/a       n/a      n/a       n/a                    n/a   tree trials, clock network
                                                                                                         32.8 to 25.0 mW (estimate)
39    ``power_02.rst``          sign-off      +0.762    0        +0.094    0 edges                n/a   port gates: 104.7 mW, B0
                                subset                                                                   script reordered
40    ``power_02.rst``          sign-off      +0.762,   0        +0.094    0 edges                pass  A0 and B0 SIGNOFF PASS,
                                              +0.632 B0                                                  28 steps pass
41    ``release_03.rst``        sign-off      +0.762,   0        +0.094    0 edges                pass  release 1.2: A0 and B0
                                              +0.632 B0                                                  SIGNOFF PASS, 28 steps pass
42    ``release_03.rst``        release       +0.762,   0        +0.094    0 edges                pass  --release: A0 and B0
                                              +0.632 B0                                                  SIGNOFF PASS
43    ``grade100_01.rst``       STA at 10 ns  -1.739,   -413.8,  +0.094    n/a                    n/a   release 1.2 at 100 MHz:
                                              -1.868 B0 -462.2                                           767 and 845 endpoints miss
44    ``grade100_01.rst``       STA at 10 ns  +0.467    0        +0.070    overflow 0             n/a   same RTL synthesized for
                                                                                                         10 ns, 45.9%
45    ``grade100_01.rst``       B0 script     n/a       n/a      n/a       overflow 0             n/a   registered pick and STATUS
                                                                                                         select, B0 bit 4 -1.006
46    ``grade100_01.rst``       STA at 10 ns  +0.490,   0        +0.076    overflow 0             n/a   read selects registered,
                                              +0.105 B0                                                  bit 4 +2.076, 45.9%
47    ``grade100_01.rst``       own checks    n/a       n/a      n/a       overflow 0             n/a   every read bit at 7.5 ns,
                                                                                                         46.0%, not taken
48    ``grade100_01.rst``       STA at 10 ns  +0.321,   0        +0.079    overflow 0             n/a   bit 4 at 7.5 ns, select
                                              +0.007 B0                                                  2.461, 45.9%
49    ``grade100_01.rst``       own checks    n/a       n/a      n/a       overflow 0             n/a   select also at 7.5 ns,
                                                                                                         bars pass, 45.9%
50    ``grade100_02.rst``       sign-off      +2.720,   0        +0.076    0 edges                pass  gcv and gcv_b0 PASS, gcv_100
                                              +0.220 at                                                  FAIL on the bench's AHB reset
                                              100 MHz                                                    run; stopped at gcv_b0_100
51    ``grade100_02.rst``       sign-off      +0.221    0        +0.076    0 edges                pass  gcv_b0_100: bench open,
                                              B0 at                                                      record row missing
                                              100 MHz
52    ``release_04.rst``        sign-off      +2.720,   0        +0.076    0 edges                pass  release 2.0: gcv, gcv_b0 PASS;
                                              +0.220 at                                                  gcv_100 OPEN (bench item);
                                              100 MHz                                                    33 of 34 steps, one killed
52b   ``release_04.rst``        sign-off      +0.221    0        +0.076    0 edges                pass  gcv_b0_100 again: OPEN
                                              B0 at                                                      (bench item), record written
                                              100 MHz
53    ``release_04.rst``        release       +2.720,   0        +0.076    0 edges                pass  --release on all four:
                                              +0.220 at                                                  grade 80 PASS, grade 100
                                              100 MHz                                                    FAIL on the open bench item
54    ``bench_03.rst``          own checks    n/a       n/a      n/a       n/a                    n/a   AHB reset run passes on the
                                                                                                         RTL at both periods, bad
                                                                                                         cases fail; ss power 94.36,
                                                                                                         108.61 mW
55    ``bench_03.rst``          function      n/a       n/a      n/a       n/a                    n/a   gcv_100, gcv_b0_100 bench,
                                checks                                                                   gatesim, coverage, mutants
                                                                                                         pass at 10 ns
56    ``release_05.rst``        sign-off      +2.720,   0        +0.076    0 edges                pass  release 2.1: all four PASS,
                                              +0.220 at                                                  39 of 39 steps, layouts of
                                              100 MHz                                                    run 52
57    ``mutants_03.rst``        proofs        n/a       n/a      n/a       n/a                    n/a   control mutant 92 proved
                                                                                                         equivalent; 104 undecided,
                                                                                                         103 not attempted
58    ``release_05.rst``        release       +2.720,   0        +0.076    0 edges                pass  --release on all four at
                                              +0.220 at                                                  4b842d6: all PASS
                                              100 MHz
59    ``power_03.rst``          power record  n/a       n/a      n/a       n/a                    n/a   release 2.1 before gating:
                                                                                                         5,708 quiet registers,
                                                                                                         19.2 mW at 80 MHz
60    ``gating_01.rst``         route, B0     +2.845,   0        +0.076    0 edges                n/a   five trial layouts; 92.36
                                change        +0.794 at                                                  and 106.10 mW on trial 4,
                                              100 MHz                                                    45.76% to 46.01%
61    ``gating_01.rst``         sign-off      +3.059,   0        +0.088    0 edges                pass  no corner unit gates:
                                              +0.657 at                                                  gcv, gcv_100 PASS; stopped
                                              100 MHz
62    ``release_06.rst``        sign-off      +2.961,   0        +0.073    0 edges                pass  release 2.2: all four PASS,
                                              +0.461 at                                                  91.13 and 104.56 mW, 45.8%;
                                              100 MHz                                                    45 of 48 steps
63    ``gating_02.rst``         proofs        n/a       n/a      n/a       n/a                    n/a   five units proved against
                                                                                                         release 2.1; mutants 92, 32
64    ``release_06.rst``        release       +2.961,   0        +0.073    0 edges                pass  --release on all four at
                                              +0.461 at                                                  aa66963: all PASS
                                              100 MHz
65    ``reset_01.rst``          sign-off      +0.535 at 0        +0.090    0 edges                n/a   AHB slave change: trial
                                checks        100 MHz                                                    layout and B0; sdc port
                                                                                                         entry and B0 bad case mended
66    ``reset_01.rst``          sign-off      +3.035,   0        +0.090    0 edges                pass  release 2.3: all four PASS,
                                              +0.535 at                                                  91.24 and 104.71 mW, 45.8%;
                                              100 MHz                                                    51 of 51 steps
67    ``reset_01.rst``          release       +3.035,   0        +0.090    0 edges                pass  --release on all four,
                                              +0.535 at                                                  each after its record rows:
                                              100 MHz                                                    all PASS
68    ``bench_04.rst``          function      n/a       n/a      n/a       n/a                    n/a   frame run with look-ahead:
                                checks                                                                   case regenerated fails lock;
                                                                                                         bench sets CTRL, CI passes
69    ``bench_04.rst``          sign-off      +3.035,   0        +0.090    0 edges                pass  release 2.3 rebuilt with the
                                              +0.535 at                                                  new frame run: all four
                                              100 MHz                                                    PASS, 52 of 52 steps
===== ========================= ============= ========= ======== ========= ====================== ===== ===========================

The WNS of run 1 is the synthesis estimate of the layout, not a timing
analysis of a placed design. The early sign-off run on the placement of run 3
passed its lock, sdc, constrained, exceptions and tap checks.
