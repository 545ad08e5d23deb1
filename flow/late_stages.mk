# ------------------------------------------------------------------------------
# late_stages.mk : clock tree and routing settings for gcv
# ------------------------------------------------------------------------------

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

# Every sink sits under the same number of cells: a leaf buffer or a clock
# gate, branch levels of the given fanouts, and the root at the pin. The root
# and the branches are inverters, which take half the delay of a clock buffer
# at the slow corner, so their count must be even. Each branch level has its
# own inverter, sized to the inputs and wire that it drives: the first three
# levels drive long wires to four strong inverters, the fourth drives four of
# the fifth level's, and the fifth drives about eight leaf inputs within
# 250 um. A leaf buffer is the smallest whose load limit in pF holds its
# registers' clock pins and a wire as long as the cluster's half perimeter,
# which keeps the clock slew at the typical corner under 0.1 ns. A gate
# drives fewer registers than a leaf buffer, because it is slower. hclk takes
# its leaves in levels of fanout:span in um.
export PRE_CTS_TCL          = $(FLOW_SCRIPTS)/clock_tree.tcl
export CLOCK_GATE_CELL      = sky130_fd_sc_hd__sdlclkp_*
export CLOCK_GATE_SINKS     = 6
export CLOCK_GATE_LEAF_CELL = sky130_fd_sc_hd__sdlclkp_4
export CLOCK_LEAF_CELLS     = sky130_fd_sc_hd__clkbuf_2:0.012 sky130_fd_sc_hd__clkbuf_4:0.025 sky130_fd_sc_hd__clkbuf_8
export CLOCK_SINK_PF        = 0.0018
export CLOCK_WIRE_PF_PER_UM = 0.0002
export CLOCK_LEAF_SINKS     = 16
export CLOCK_LEAF_SPAN_UM   = 100
export CLOCK_BRANCH_CELL    = sky130_fd_sc_hd__clkinv_16
export CLOCK_BRANCH_CELLS   = sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_16 \
                              sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4
export CLOCK_BRANCH_SIZES   = sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
export CLOCK_BRANCH_SLEW_NS = 0.25
export CLOCK_BUFFER_CELL    = sky130_fd_sc_hd__clkbuf_16
export CLOCK_BRANCH_FANOUTS = 2 2 4 4 4
export CLOCK_BRANCH_PULL    = 0.5
export CLOCK_BRANCH_SLACK   = 0.08

# Balance: delay cells as cell:ns, at a branch input (an inverter load) and
# at a leaf input (a clock buffer or gate load) and ahead of the root. The
# delay cells with the least energy for their delay come first.
CLOCK_BRANCH_DELAY_CELLS := sky130_fd_sc_hd__clkdlybuf4s50_2:1.25 sky130_fd_sc_hd__clkdlybuf4s25_2:0.82
CLOCK_BRANCH_DELAY_CELLS += sky130_fd_sc_hd__clkdlybuf4s18_2:0.63 sky130_fd_sc_hd__clkbuf_2:0.47
CLOCK_BRANCH_DELAY_CELLS += sky130_fd_sc_hd__clkbuf_8:0.36
CLOCK_LEAF_DELAY_CELLS   := sky130_fd_sc_hd__clkdlybuf4s50_1:1.03 sky130_fd_sc_hd__clkdlybuf4s25_1:0.63
CLOCK_LEAF_DELAY_CELLS   += sky130_fd_sc_hd__clkdlybuf4s15_1:0.47 sky130_fd_sc_hd__clkbuf_1:0.27
CLOCK_ROOT_DELAY_CELLS   := sky130_fd_sc_hd__clkdlybuf4s15_2:0.59 sky130_fd_sc_hd__clkbuf_4:0.38
CLOCK_ROOT_DELAY_CELLS   += sky130_fd_sc_hd__clkbuf_8:0.29 sky130_fd_sc_hd__clkbuf_16:0.21
export CLOCK_BRANCH_DELAY_CELLS CLOCK_LEAF_DELAY_CELLS CLOCK_ROOT_DELAY_CELLS
# A leaf is padded only when it is more than 0.35 ns ahead, which keeps the
# skew under 0.4 ns of the 0.6 ns allowed and spares the delay cells that the
# lightly loaded gate copies would otherwise take.
export CLOCK_PAD_TOLERANCE_NS  = 0.15
export CLOCK_LEAF_TOLERANCE_NS = 0.35
export CLOCK_PAD_ROUNDS        = 4
export CLOCK_LATE_TARGET_NS    = 3.12
# A root delay cell is tried where its table figure passes the target by at
# most CLOCK_ROOT_TRIAL_NS, and kept only if the latest sink stays within it.
export CLOCK_ROOT_TRIAL_NS     = 0.20
export CLOCK_BRANCH_LEVELS = 8:250 4:600

# Timing repair waits for the constraints to be read again on the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_SCRIPTS)/post_cts.tcl
export GCV_SDC                = $(PROJECT_ROOT)/constraints/gcv_flow.sdc
export HOLD_SLACK_MARGIN      = 0.1
export PORT_BUFFER_CELL       = sky130_fd_sc_hd__buf_8
export PORT_BUFFER_REACH_UM   = 400

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL  = $(FLOW_SCRIPTS)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_SCRIPTS)/antennas.tcl

# The SRAM ring vias get their three cuts once the signals are routed.
export POST_DETAIL_ROUTE_TCL = $(FLOW_SCRIPTS)/post_route.tcl
