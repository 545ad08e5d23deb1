==========================
GCV interface description
==========================

1 Ports
=======

Every port of ``gcv`` is listed in the table below. Inputs are sampled and
outputs are driven by flip-flops on the rising edge of the clock named, except
``ahb_hreadyout``, ``ahb_hresp`` and ``ahb_hrdata``, which are registered on
``hclk``. The parameter ``RD_CREDITS`` (default 4) is the depth of the fabric's
request queue.

================= ===== ====== ======== ===========================================
Port              Dir   Width  Clock    Function
================= ===== ====== ======== ===========================================
clk               in    1               core clock, 80 MHz
rst_n             in    1               core reset, active low, asynchronous
hclk              in    1               AHB-Lite clock, 50 MHz
hresetn           in    1      hclk     AHB-Lite reset, active low, released with hclk
tap_valid         in    1      clk      beat valid
tap_first         in    1      clk      first beat of a tile
tap_data          in    16     clk      two pixels, the left one in bits 7:0
tap_camera        in    2      clk      camera, on the first beat
tap_tile_x        in    7      clk      tile column 0 to 79, on the first beat
tap_tile_y        in    6      clk      tile row 0 to 49, on the first beat
rd_req_valid      out   1      clk      window request, one cycle
rd_req_tag        out   4      clk      slot index 0 to 11
rd_req_camera     out   2      clk      camera
rd_req_x          out   11     clk      window origin X0, pixels
rd_req_y          out   11     clk      window origin Y0, pixels
rd_req_rows       out   5      clk      rows 2 to 24
rd_credit         in    1      clk      one credit returned per cycle high
rd_rsp_valid      in    1      clk      response beat valid
rd_rsp_tag        in    4      clk      tag of the beat
rd_rsp_data       in    64     clk      eight pixels, the leftmost in bits 7:0
ahb_hsel          in    1      hclk     slave select
ahb_haddr         in    12     hclk     byte address
ahb_htrans        in    2      hclk     transfer type
ahb_hwrite        in    1      hclk     write
ahb_hsize         in    3      hclk     transfer size
ahb_hwdata        in    32     hclk     write data
ahb_hready        in    1      hclk     previous transfer done
ahb_hreadyout     out   1      hclk     transfer done
ahb_hrdata        out   32     hclk     read data
ahb_hresp         out   1      hclk     1 for ERROR
irq               out   1      clk      fault interrupt, level
scan_en           in    1               scan shift enable
test_mode         in    1               test mode, bypasses reset synchronizers
scan_in           in    8               chain inputs, chain 0 on hclk
scan_out          out   8               chain outputs, see below
================= ===== ====== ======== ===========================================

The request fields hold their last values while ``rd_req_valid`` is low.
The RTL ties ``scan_out`` low. Once the chains are stitched, each scan
output shows the last flop of its chain, so in functional mode its value
carries no meaning and may be unknown after reset.
``irq`` is a register loaded with the OR over i = 0 to 3 of STATUS[i] AND
IRQ_ENABLE[i].

2 Tile tap
==========

A tile is 128 beats. Beat k carries pixels 2(k mod 8) and 2(k mod 8) + 1 of
row k div 8. ``tap_first`` is high on beat 0 only. The tap has no ready
signal. Gaps between beats are allowed. Tiles of different cameras follow one
another in any order, but the beats of one tile are not interleaved with
another's. The capture rules (entries, drops, abandoned tiles) are those of
section 4 of the specification.

3 Read link
===========

A request is one cycle of ``rd_req_valid`` with its tag, camera, origin and
row count. The block issues a request only while it holds a credit, and each
request spends one. The fabric returns a credit with a one-cycle pulse of
``rd_credit`` when it takes a request out of its queue.

The response to a request is 3 x rows beats of ``rd_rsp_valid`` with the
request's tag. Beat k carries row k div 3 of the window and pixels
X0 + 8 (k mod 3) to X0 + 8 (k mod 3) + 7, the lowest in bits 7:0. Beats of one
tag arrive in order. Beats of different tags may interleave in any way. The
block accepts a beat in every cycle and has no backpressure.

The fabric's end of the link is reset by ``rst_n``, so a core reset never
leaves a tag in flight. While the core is in reset no request is issued and
response beats are dropped.

The outcome where link events meet is given in the table below.

=========================================== =================================
Event                                       Outcome
=========================================== =================================
``rd_credit`` and a grant in one cycle      credit count unchanged
``rd_credit`` with the count at RD_CREDITS  pulse ignored
two beats of one tag in consecutive cycles  both written, in order
beat whose tag is not REQUESTED             beat dropped
beat beyond 3 x rows for its tag            beat dropped
beat of the last word of a discarded slot   slot FREE after the write
=========================================== =================================

4 AHB-Lite
==========

The slave supports single 32-bit transfers (``ahb_hsize`` = 2) on word
addresses. Every transfer inserts wait states while it crosses to the core
clock, 6 to 9 HCLK cycles when undisturbed. The low address bits
``ahb_haddr[1:0]`` are ignored. Bursts are served as single transfers.
A transfer of another size, or any transfer while the core is not ready (in
reset or leaving it), receives the two-cycle ERROR response and has no effect.
An address that no register occupies reads 0 and ignores writes, with an OKAY
response.

The slave takes an address phase on any HCLK edge after ``hresetn`` rises,
the first one included. Its synchronized copies of the core's acknowledge and
``core_ready`` read 1 until the fourth HCLK edge after the release, and the
slave starts a transfer only once it has seen the acknowledge low. A transfer
taken in the first edges after ``hresetn`` is therefore held in wait states
and then completes as an ordinary one: a write is applied exactly once and a
read returns the register, or the transfer ends in ERROR if the core is not
ready. A transfer pending when the core enters reset ends in ERROR, unless
the slave has already seen its acknowledge, in which case it ends OKAY and
the reset then clears what it wrote. If the two are seen in the same cycle, ERROR wins. After
``rst_n`` the core is not ready until it has left reset and seen the request
low, so a transfer in the first cycle after ``rst_n`` ends in ERROR.

When both resets end together, the order of the core's readiness and the
first transfer is free. A transfer that the slave takes in the first HCLK
cycles after both resets ends in one of two ways:

* ERROR, with no effect in the core, or
* OKAY, with the access applied exactly once.

The outcome is decided by ``core_ready`` as the slave sees it, the output of
its two-flop synchronizer (``core_ready_sync``), at the first HCLK edge of the
transfer's wait states at which either that copy or the synchronized
acknowledge reads low. Both copies reset to 1 and read the real levels from
the fourth HCLK edge after ``hresetn`` rises. If ``core_ready`` was low then,
the transfer ends in ERROR. If it was high, the transfer is handed to the
core and ends OKAY. The core sets ``core_ready`` at the fifth ``clk`` edge
after ``rst_n`` rises (specification, section 2.2), so the outcome depends on
the core period and on the phase of the two clocks. The table below gives the
outcomes that the sign-off command's bench runs found (run 66) for the
transfers that the master issued after both resets: in the resets run on the
first and second HCLK edge after a release 1 ns after a rising HCLK edge, and
in sweep 4 of the AHB reset run after a release at any phase.

======= ==================== ========================= =========================
Grade   ``core_ready`` rises Resets run (21 transfers) Sweep 4 (2 transfers)
        after ``rst_n``
======= ==================== ========================= =========================
80 MHz  50 to 62.5 ns        16 OKAY, 5 ERROR          2 ERROR
100 MHz 40 to 50 ns          21 OKAY                   2 OKAY
======= ==================== ========================= =========================

ERROR is allowed at either grade, and software that writes right after both
resets must check the response.

5 Registers
===========

5.1 Map
-------

The registers are listed in the table below. Addresses are byte offsets.
Unused bits read 0. RW registers read back what was written. All registers
are in the core clock domain and reset by ``rst_n``.

======== ==================== ====== ==========================================
Offset   Name                 Access Content
======== ==================== ====== ==========================================
0x000    ID                   RO     0x4743_5630
0x004    CTRL                 RW     [0] ENABLE (0), [1] LOOKAHEAD (1)
0x008    STATUS               W1C    [0] MEAN_FAULT, [1] CORR_FAULT,
                                     [2] DROPPED, [3] RETIRED, [4] reserved
                                     in A0 (reads 0), UNCHECKED in B0
                                     (section 6.2), [11:8] OUTSTANDING (RO),
                                     [15:12] CREDITS (RO)
0x00C    IRQ_ENABLE           RW     [3:0] enables for STATUS[3:0] (0)
0x010    MEAN_DELTA           RW     [7:0] mean threshold, grey levels (16)
0x014    CORR_RHO2            RW     [15:0] rho^2 in 2^-16 (0xE666)
0x018    VAR_FLOOR            RW     [31:0] variance floor (0x0004_0000)
0x01C    COMMIT               W1S    [3:0] camera model commit
0x020    CNT_CHECKED          RWC    [15:0] tiles given a verdict
0x024    CNT_MEAN_FAULT       RWC    [15:0] mean faults
0x028    CNT_CORR_FAULT       RWC    [15:0] correlation faults
0x02C    CNT_LOW_TEXTURE      RWC    [15:0] tiles with the correlation
                                     test skipped
0x030    CNT_DROPPED          RWC    [15:0] tiles dropped or abandoned
0x034    CNT_UNCHECKED_SIZE   RWC    [15:0] tiles retired unchecked, SIZE
0x038    CNT_UNCHECKED_EDGE   RWC    [15:0] tiles retired unchecked, EDGE
0x03C    CNT_UNCHECKED_STEP   RWC    [15:0] tiles retired unchecked, STEP
0x040    CNT_LOOKAHEAD_USED   RWC    [15:0] look-ahead records adopted
0x044    CNT_LOOKAHEAD_WASTED RWC    [15:0] look-ahead records discarded
0x048    CNT_CORNERS          RWC    [15:0] corners evaluated by the lens
                                     model
0x050    LAST_TILE            RO     last retired tile (section 5.3)
0x054    FAULT_TILE           RO     first faulting tile (section 5.3)
0x058    SUM_A                RO     [15:0] Sa of the last checked tile
0x05C    SUM_B                RO     [15:0] Sb
0x060    SUM_AA               RO     [23:0] Saa
0x064    SUM_BB               RO     [23:0] Sbb
0x068    SUM_AB               RO     [23:0] Sab
0x100    CAM0                 RW     camera 0 model (section 5.2)
0x180    CAM1                 RW     camera 1 model
0x200    CAM2                 RW     camera 2 model
0x280    CAM3                 RW     camera 3 model
======== ==================== ====== ==========================================

Reset values are given in parentheses and are 0 elsewhere. A verdict reads
CORR_RHO2 and the other two thresholds at different cycles of its arithmetic,
so thresholds must be changed only while no tile is being checked
(CTRL.ENABLE low and no tile pending). W1C bits are
cleared by writing 1. W1S bits are set by writing 1 and cleared by the block.
An RWC counter wraps at 2^16 and is cleared by a write of any value.
Each counter is clocked through a gate of its own
(``u_regs.counter[*].u_count_gate``), enabled by its event or a write to
it, which is exactly its load condition, with a workload bound of 0.08
(specification, section 2.4). The camera models and thresholds sit behind
the gates of their write strobes as before. STATUS, its read select and the
register read data stay on the plain clock, because B0's second change
loads or reads them.

5.2 Camera model
----------------

The model of camera c lies at 0x100 + 0x80 c. These staging registers are
copied into the camera's shadow model at its next tile (0, 0) after
COMMIT[c] has been set, and only the shadow model is used. The fields are
given in the table below, with the arithmetic of section 3.1 of the
specification.

======== ============ ====== ================================================
Offset   Name         Bits   Format
======== ============ ====== ================================================
0x00     R00          16     rotation, row 0 column 0, signed, 2^-14
0x04     R01          16     rotation, row 0 column 1
0x08     R02          16     rotation, row 0 column 2
0x0C     R10          16     rotation, row 1 column 0
0x10     R11          16     rotation, row 1 column 1
0x14     R12          16     rotation, row 1 column 2
0x18     R20          16     rotation, row 2 column 0
0x1C     R21          16     rotation, row 2 column 1
0x20     R22          16     rotation, row 2 column 2
0x24     CXO          16     output principal point x, signed, 1/16 pixel
0x28     CYO          16     output principal point y, signed, 1/16 pixel
0x2C     FO           16     output focal length, unsigned, 1/16 pixel
0x30     K1           24     polynomial coefficient, signed, 2^-20
0x34     K2           24     polynomial coefficient, signed, 2^-20
0x38     K3           24     polynomial coefficient, signed, 2^-20
0x3C     K4           24     polynomial coefficient, signed, 2^-20
0x40     FX           16     source focal length x, unsigned, 1/16 pixel
0x44     FY           16     source focal length y, unsigned, 1/16 pixel
0x48     CX           16     source principal point x, signed, 1/16 pixel
0x4C     CY           16     source principal point y, signed, 1/16 pixel
0x50     SRC_WIDTH    11     source frame width W, pixels, at least 24
0x54     SRC_HEIGHT   11     source frame height H, pixels
======== ============ ====== ================================================

A field reads back as written, zero-extended. Signed fields are
sign-extended from their width where they are used.

5.3 Tile records
----------------

LAST_TILE and FAULT_TILE share the layout in the table below. LAST_TILE is
loaded whenever a tile is retired. A checked tile takes precedence over an
unchecked one retired in the same cycle. The low-texture bit is 0 for an
unchecked tile. FAULT_TILE is loaded by a faulting verdict
that finds STATUS.MEAN_FAULT and STATUS.CORR_FAULT both clear as registered
at the start of the cycle, so it holds the first fault since software last
cleared them.

======== ==========================================================
Bits     Field
======== ==========================================================
6:0      tile x
13:8     tile y
17:16    camera
22:20    outcome: 0 pass, 1 mean fault, 2 correlation fault,
         3 both faults, 4 unchecked SIZE, 5 unchecked EDGE,
         6 unchecked STEP
23       low texture
31       valid (set by the first load after reset)
======== ==========================================================

5.4 Concurrent updates
----------------------

Where a write and a hardware update meet in one cycle, the outcome is given
in the table below.

=============================================== ============================
Event                                           Outcome
=============================================== ============================
W1C of a STATUS bit that hardware sets          bit stays 1
write to a counter that hardware increments     counter is 0, event lost
write to COMMIT[c] as the shadow model loads    COMMIT[c] stays 1
write to a staging register as it is copied     shadow gets the old value
header arriving as the last free entry frees    tile dropped
=============================================== ============================

6 Stepping B0
=============

Stepping B0 differs from A0 in the two items of the table below. Its ports,
register map and all other behaviour are those of A0.

============== ===============================================================
Item           B0 behaviour
============== ===============================================================
Read link      a queued request is granted only while the outstanding count
               is below 8
STATUS[4]      UNCHECKED, W1C, reset value 0, set by SIZE and EDGE
               retirements
============== ===============================================================

6.1 Outstanding limit
---------------------

In A0 a queued request is granted when a slot is free and a credit is held.
In B0 the outstanding count (STATUS[11:8]) must also be below 8. While it is
8 or more, the request at the head of the queue waits. A waiting request
drives nothing on the read link and changes no slot, credit, outstanding
count or queue entry. The count is updated on the edge of the grant, as in
A0, so a grant taken at a count of 7 makes it 8 and the next request waits.
The waiting request is granted in the first cycle in which the count is
below 8 and the A0 conditions hold. At most 8 windows are then outstanding,
against 12 in A0.

6.2 UNCHECKED status bit
------------------------

STATUS[4] (UNCHECKED) is set on the clock edge that increments
CNT_UNCHECKED_SIZE or CNT_UNCHECKED_EDGE, so it reads 1 from the same cycle
as the counter. It stays set until software writes 1 to it. Writing 0 leaves
it unchanged. A retirement in the cycle of a write of 1 leaves the bit set,
as for the other STATUS bits. It resets to 0 with ``rst_n``.

A tile retired for STEP increments CNT_UNCHECKED_STEP and sets RETIRED, but
not UNCHECKED. A look-ahead record is never retired, so a look-ahead never
sets the bit. A tile that adopts a look-ahead record sets it only when it is
retired for SIZE or EDGE itself. UNCHECKED does not take part in ``irq``, and
IRQ_ENABLE keeps its four bits.
