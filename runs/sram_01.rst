.. ----------------------------------------------------------------------------
.. sram_01.rst : SRAM path slack at a macro derate of 2.0
.. ----------------------------------------------------------------------------

==========================
Run 20: SRAM timing margin
==========================

1 Method
========

The SRAMs have a typical view only (1.8 V, 25 C), and the functional
constraints time every SRAM path on it with a late derate of 1.10 at all
corners. The figures of this run are estimates that rest on that typical
model. ``scripts/sram_margin.tcl`` reads the netlist of the layout of run 16
as the sign-off command exports it, the sign-off extraction of the slow
corner (``signoff run ... --only parasitics`` writes
``parasitics/ss_100C_1v60.spef`` into its out folder), the slow standard-cell
library, the SRAM views of the layout and the functional constraints. It
reports the worst setup slack of each SRAM instance at the derate of the
constraints and again at a late derate of 2.0::

    SRAM_NETLIST=OUT/layout/final.v SRAM_SPEF=OUT/parasitics/ss_100C_1v60.spef \
    SRAM_SDC=constraints/gcv_func.sdc SRAM_LIBS="SS_LIB SRAM_LIBS" \
    sta -no_splash -exit scripts/sram_margin.tcl

Read paths start at the SRAM clock pins. The data leaves on the falling edge
and is captured on the next rising edge, so they have half a period. Write
and address paths end at the SRAM input pins, where no SRAM delay lies on
the path, so the derate of 2.0 is also put on the SRAM setup checks
(0.103 ns becomes 0.206 ns). The early derate stays at 0.90.

2 Result
========

The table below gives the worst slack of each instance in ns, with the end
of the worst path at 2.0.

============= ======== ======== ======== ======== ===================== ==============================
Instance      Read     Read     Write    Write    Read path ends at     Write path starts at
              at 1.10  at 2.0   at 1.10  at 2.0
============= ======== ======== ======== ======== ===================== ==============================
u_win_bank0   +3.171   +2.770   +7.185   +7.082   ``p0_rdata[0]``       ``g_bank[0].head[0]``
u_win_bank1   +3.054   +2.675   +5.432   +5.329   ``p0_rdata[1]``       ``u_gather.address_valid``
u_win_bank2   +2.928   +2.515   +7.228   +7.125   ``p0_rdata[3]``       ``g_bank[2].head[0]``
u_win_bank3   +3.541   +3.169   +5.207   +5.104   ``p0_rdata[7]``       ``u_gather.address_valid``
u_tile_buf    +3.766   +3.363   +8.681   +8.578   ``p1_rdata[18]``      ``active_entry[0]``
u_corner_mem0 +3.893   +3.551   +8.292   +8.189   ``p1_rdata[16]``      ``job_camera[1]``
u_corner_mem1 +3.949   +3.595   +8.178   +8.075   ``p1_rdata[24]``      ``job_camera[1]``
============= ======== ======== ======== ======== ===================== ==============================

The script ended ``SRAM MARGIN: 0 of 14 path groups negative at an SRAM
derate of 2.0``. A read path of ``u_win_bank2`` shows the half period and
the doubled access time (0.394 ns in the typical view)::

    6.250    6.250   clock clk (fall edge)
    2.803    9.053   clock network delay (propagated)
    0.788    9.841 ^ u_win_bank2.u_macro/dout1[22] (sky130_sram_2kbyte_1rw1r_32x512_8)
    0.675   10.516 ^ rebuffer1877/X (sky130_fd_sc_hd__buf_1)
    0.576   11.092 ^ u_win_bank2._367_/X (sky130_fd_sc_hd__a22o_1)
                              3.580   slack (MET)

Every SRAM path keeps at least 2.5 ns at a derate of 2.0. The worst read
path loses 0.46 ns for each unit of derate, so it would reach zero only near
a derate of 7.5, an access time of about 2.9 ns. The worst write path is an
address of an east bank driven from the gather's ``address_valid``, and it
depends on the SRAM only through its 0.103 ns setup time. The design is left
as it is.

3 Not checked
=============

Hold on the SRAM paths with a wider early spread, the typical and fast
corners, and the SRAM pins' own slew limit of 0.04 ns, which the layout's
views leave out, were not examined. The doubled derate stands for a slow
SRAM view that the kit does not provide.
