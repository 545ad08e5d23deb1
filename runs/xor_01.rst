.. ----------------------------------------------------------------------------
.. xor_01.rst : base layer XOR and spare map of B0
.. ----------------------------------------------------------------------------

=====================================================
Base layer XOR and spare map of B0
=====================================================

1 Checks
========

Stepping B0 must keep every layer of A0 up to and including licon1. The
target ``gds-xor`` compares the two GDS files on the 29 base layers that the
A0 file holds, flattened from the top cell ``gcv``, and fails on any
difference, on a layer without shapes in either file, and on any error.
The target ``spare-map`` reads both DEF files and the spare usage file of
the change, checks them against each other and writes ``doc/spare_map.rst``.
Both run from ``eco/checks_b0.mk``, with their logs and scratch files under
``build/xormap/checks``. A0 is ``build/gcv/gcv_final`` (249 spare
groups) and B0 is ``build/b0/layout/gcv_b0_final`` as written at 16:26. The
first 16 hex digits of the SHA-256 of each input are given in the table
below.

=============================== ================
File                            SHA-256
=============================== ================
gcv_final.gds                   0b6175a0ac4ac0e6
gcv_final.def                   50682a416106ae98
gcv_b0_final.gds                a6015bf64ca616a6
gcv_b0_final.def                1988e580c2d42d59
eco_spares.txt                  fff728f0d54896fa
=============================== ================

2 Results
=========

The runs are listed in the table below. The XOR used four worker
processes, one layer each at a time.

================================ ================== ======= =========================================
Run                              Inputs             Time    Result
================================ ================== ======= =========================================
gds_xor.py                       A0 against A0      120 s   ``GDS XOR PASSED: 29 layers through
                                                            licon1 equal``
make test-gds-xor                A0 against A0 with 190 s   XOR exit 1 with 15 findings, the 4
                                 one NAND2 moved            expected among them
make gds-xor                     A0 against B0      114 s   ``GDS XOR PASSED: 29 layers through
                                                            licon1 equal``
make spare-map                   A0 as both, no     5 s     249 groups, no gate used, pass
                                 usage file
make test-spare-map              A0 and the edited  11 s    good usage passes, bad usage fails with
                                 DEF                        36 findings
make spare-map                   A0 against B0      6 s     ``249 groups, 15 gates used (change limit
                                                            6 gates, change unchecked 9 gates)``
================================ ================== ======= =========================================

Against B0, the largest layers read as follows::

    poly.drawing 66/20                3903921      3903921       0    13s
    licon1.drawing 66/44              9988913      9988913       0    12s
    cp1m.maskAdd 33/43               12050480     12050480       0    10s
    text.drawing 83/44                5564945      5564945       0    12s
    compared 29 layers in 114 s

The map of B0 agrees with the usage file: the change ``limit`` uses three
inverters and three MUX2 cells in groups 82, 95, 107 and 108, and the change
``unchecked`` uses six cells of group 248 and three of group 249, among them
``spare_248_flop0``. Both are within the limit of 30 gates, and 1,728 spare
cells are left.

3 Bad cases
===========

The moved copy of A0 is written by ``tests/cases/gds_moved_cell.py``, which
moves the first ``sky130_fd_sc_hd__nand2_1`` placement from (1062.600,
1028.160) to (1063.060, 1028.160). The XOR then fails on 15 layers::

    FAIL diff.drawing 65/20: 4 differing areas, at (1061.585, 1026.175) ...
    FAIL poly.drawing 66/20: 3 differing areas, at (1061.930, 1026.800) ...
    FAIL licon1.drawing 66/44: 30 differing areas, at (1062.255, 1026.160) ...
    GDS XOR FAILED: 15 findings on the layers through licon1

The spare map is tested on a copy of the A0 DEF edited by
``tests/cases/spare_map_b0.sed``, which moves input A of ``spare_5_nand2_1``
from its tie to ``u_regs.status_read_select``. With ``spare_map_good.txt``
it passes. With ``spare_map_bad.txt`` it fails, among others, with::

    FAIL line 7, change 1: u_regs.reg_rdata\[0\]$_DFFE_PP0P_ is not a spare gate
    FAIL line 8, change 1: spare_9_inv_1 is listed but all its inputs are on its tie in B0
    FAIL spare_5_nand2_1 is used in B0 (A on u_regs.status_read_select) but not listed
    FAIL change 1 lists 1 gate, its total line says 3
    FAIL change 2 uses 31 gates, over the limit of 30

4 Notes
=======

A first version of the XOR ran every layer in one process with klayout's
deep mode. It took 242 s for A0 against itself, and against the moved copy
each layer took about 20 s instead of 8 s, so it was stopped after seven
layers. Each layer now runs in a worker process of its own on the layout
that the parent has read. Flattening the ``text.drawing`` strings in Python
took 73 s per file, and an XOR for each of its 239 strings took 861 s, so
texts are compared by place in the XOR and by string within each cell.

The flat counts in the table of the XOR are the shapes of each cell times
its placements. They match an iteration over the flattened shapes (12,050,480
on ``cp1m.maskAdd``), whereas the count of klayout's deep region reads
higher (13,677,040) on the layers of the SRAM macros.

The layers above licon1 were not compared, since B0 may change them. A
layer outside the list that holds shapes in either file and lies below li1
fails the XOR, so that a base layer drawn in B0 alone is not passed over.
The spare map checks the use of spare
cells by their connections in the DEF files, and the function of the
change is left to the equivalence check and the simulation of B0.
