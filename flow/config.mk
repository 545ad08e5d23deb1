# ------------------------------------------------------------------------------
# config.mk : layout flow settings for gcv
# ------------------------------------------------------------------------------

export FLOW_SCRIPTS := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_ROOT := $(abspath $(FLOW_SCRIPTS)/..)
FLOW_BUILD   ?= $(PROJECT_ROOT)/build/flow
SRAM_VIEWS   := $(FLOW_BUILD)/views
KIT_LIB      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib

export DESIGN_NAME     = gcv
export DESIGN_NICKNAME = gcv
export PLATFORM        = sky130hd
export NUM_CORES       = 8

# ------------------------------------------------------------------------------
# Netlist, constraints and views
# ------------------------------------------------------------------------------

export SYNTH_NETLIST_FILES = $(FLOW_BUILD)/synth/gcv.v
export SDC_FILE            = $(PROJECT_ROOT)/constraints/gcv_flow.sdc

SRAMS = sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8
export ADDITIONAL_LEFS = $(foreach macro,$(SRAMS),$(SRAM_VIEWS)/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(SRAMS),$(SRAM_VIEWS)/$(macro)_TT_1p8V_25C.lib)
export ADDITIONAL_GDS  = $(foreach macro,$(SRAMS),$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(macro).gds)

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(ADDITIONAL_LIBS)

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# The core area is the one figure that sets the outline, at 4:3. It follows
# from the synthesized cell area (0.489 mm2) grown by 1.44 for taps, scan
# flops, spares, repair, clock tree and hold buffers, plus the SRAMs
# (1.804 mm2), at the routed utilization of 46%: 5.45 mm2, rounded up.
CORE_UM2 ?= 5500000
export CORE_AREA := $(shell tclsh $(FLOW_SCRIPTS)/outline.tcl $(CORE_UM2) core)
export DIE_AREA  := $(shell tclsh $(FLOW_SCRIPTS)/outline.tcl $(CORE_UM2) die)

export PRE_FLOORPLAN_TCL   = $(FLOW_SCRIPTS)/check_sdc.tcl
export POST_FLOORPLAN_TCL  = $(FLOW_SCRIPTS)/post_floorplan.tcl
export IO_CONSTRAINTS      = $(FLOW_SCRIPTS)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_SCRIPTS)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_SCRIPTS)/check_macros.tcl
export TAPCELL_TCL         = $(FLOW_SCRIPTS)/tapcell.tcl
export PDN_TCL             = $(FLOW_SCRIPTS)/pdn.tcl
export POST_PDN_TCL        = $(FLOW_SCRIPTS)/post_pdn.tcl

export MACRO_HALO_UM       = 10
export CHANNEL_MOUTH_UM    = 0
export MACRO_PLACE_HALO    = $(MACRO_HALO_UM) $(MACRO_HALO_UM)
export IO_PLACER_H         = met3
export IO_PLACER_V         = met4

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

export PLACE_DENSITY         = 0.55
export PRE_DETAIL_PLACE_TCL  = $(FLOW_SCRIPTS)/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/post_place.tcl
export SCAN_CHAINS           = 8

# The nets that the B0 changes attach to, which repair must leave alone.
export B0_KEPT_NETS = u_control.u_fetch.alloc_grant u_regs.status_w1c_strobe u_regs.status_read_select

# The outstanding count's registers start legalisation at the centre of the
# grant's loads, since B0 joins the two through spare cells.
export ALLOCATOR_GRANT_NET   = u_control.u_fetch.alloc_grant
export ALLOCATOR_COUNT_CELLS = u_control.u_fetch.outstanding_count*

# Extra spare groups go beside the cells whose names match these patterns:
# the register that gates the slot allocator's grant, and the status register.
export SPARE_EXTRA_CELLS = u_control.u_fetch.outstanding_count* u_regs.status*

# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

export MIN_ROUTING_LAYER     = met1
export MAX_ROUTING_LAYER     = met4

# The clock tree and routing stages have settings of their own, so that a
# change to them leaves the placement standing.
include $(FLOW_SCRIPTS)/late_stages.mk
