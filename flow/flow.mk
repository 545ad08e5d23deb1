# ------------------------------------------------------------------------------
# flow.mk : layout flow stages and their checks
# ------------------------------------------------------------------------------

FLOW_BUILD   ?= $(abspath $(BUILD))/flow
FLOW_RESULTS ?= $(FLOW_BUILD)/orfs/results/sky130hd/gcv/base
FLOW_LOGS    := $(FLOW_BUILD)/orfs/logs/sky130hd/gcv/base
LAYOUT_DIR   := $(abspath $(BUILD))/gcv
PLACED_DEF   := $(LAYOUT_DIR)/gcv_placed.def
FINAL_DEF    := $(LAYOUT_DIR)/gcv_final.def
FINAL_GDS    := $(LAYOUT_DIR)/gcv_final.gds
FLOW_STAGES  := 2_1_floorplan 2_2_floorplan_macro 2_3_floorplan_tapcell 2_4_floorplan_pdn \
                3_1_place_gp_skip_io 3_2_place_iop 3_3_place_gp 3_4_place_resized 3_5_place_dp

# The netlist and constraints are copied in by hand and marked old, so that
# the flow starts from this synthesis and never runs its own.
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(FLOW_BUILD)/orfs FLOW_BUILD=$(FLOW_BUILD) \
	OPENROAD_EXE=$(LAYOUT_TOOL) \
	-o $(FLOW_RESULTS)/1_2_yosys.v -o $(FLOW_RESULTS)/1_2_yosys.sdc

# ------------------------------------------------------------------------------
# SRAM views
# ------------------------------------------------------------------------------

.PHONY: views
views: $(FLOW_BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef

$(FLOW_BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef: $(call content,views,flow/sram_views.sh)
	sh flow/sram_views.sh $(FLOW_BUILD)/views

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

.PHONY: place
place: $(PLACED_DEF)

# Each stage depends on its own hooks, so that a change to one restarts the
# flow from that stage.
PLACE_HOOKS := $(addprefix flow/,check_sdc.tcl post_floorplan.tcl scan_swap.tcl pins.tcl macros.tcl check_macros.tcl \
               tapcell.tcl pdn.tcl post_pdn.tcl check_supplies.tcl outline.tcl padding.tcl post_place.tcl \
               allocator_place.tcl spares.tcl scan_stitch.tcl check_timing_setup.tcl)
CTS_HOOKS   := flow/clock_tree.tcl flow/post_cts.tcl flow/clock_report.tcl flow/late_stages.mk

$(FLOW_RESULTS)/3_place.odb: $(SYNTH_DIR)/gcv.v $(FLOW_BUILD)/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef \
		$(call content,place,constraints/gcv_flow.sdc constraints/gcv_func_100.sdc $(PLACE_HOOKS) flow/config.mk)
	rm -rf $(FLOW_BUILD)/orfs
	mkdir -p $(FLOW_RESULTS)
	cp $(SYNTH_DIR)/gcv.v $(FLOW_RESULTS)/1_2_yosys.v
	cp constraints/gcv_flow.sdc $(FLOW_RESULTS)/1_2_yosys.sdc
	$(ORFS) place

# A DEF beside each stage's database, for the viewers and sign-off.
$(PLACED_DEF): $(FLOW_RESULTS)/3_place.odb
	for stage in $(FLOW_STAGES); do \
		FLOW_ODB=$(FLOW_RESULTS)/$$stage.odb FLOW_DEF=$(FLOW_RESULTS)/$$stage.def \
			$(LAYOUT_TOOL) -exit -no_splash flow/write_def.tcl > /dev/null || exit 1; \
	done
	mkdir -p $(LAYOUT_DIR)
	cp $(FLOW_RESULTS)/3_5_place_dp.def $@
	cp $(FLOW_RESULTS)/3_place.sdc $(LAYOUT_DIR)/gcv_placed.sdc

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

STAGE_DEF = FLOW_ODB=$(FLOW_RESULTS)/$(1).odb FLOW_DEF=$(FLOW_RESULTS)/$(1).def \
	$(LAYOUT_TOOL) -exit -no_splash flow/write_def.tcl > /dev/null

.PHONY: cts
cts: $(LAYOUT_DIR)/gcv_cts.def

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(call content,cts,$(CTS_HOOKS))
	$(ORFS) do-cts

$(LAYOUT_DIR)/gcv_cts.def: $(FLOW_RESULTS)/4_cts.odb
	mkdir -p $(LAYOUT_DIR)
	$(call STAGE_DEF,4_1_cts)
	cp $(FLOW_RESULTS)/4_1_cts.def $@
	grep -E "^Clock (trunk|tree)" $(FLOW_LOGS)/4_1_cts.log

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Detailed routing starts only from a global route without overflow and with
# setup nearly met.
.PHONY: grt route
grt: $(FLOW_RESULTS)/5_1_grt.odb

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(call content,grt,flow/global_route.tcl flow/antennas.tcl flow/late_stages.mk)
	$(ORFS) do-5_1_grt
	$(call STAGE_DEF,5_1_grt)
	tclsh tools/check_global_route.tcl $(FLOW_LOGS)/5_1_grt.log $(FLOW_LOGS)/5_1_grt.json

route: $(LAYOUT_DIR)/gcv_routed.def

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_1_grt.odb $(call content,route,flow/post_route.tcl)
	$(ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

$(LAYOUT_DIR)/gcv_routed.def: $(FLOW_RESULTS)/5_route.odb
	mkdir -p $(LAYOUT_DIR)
	$(call STAGE_DEF,5_2_route)
	$(call STAGE_DEF,5_route)
	cp $(FLOW_RESULTS)/5_route.def $@

# ------------------------------------------------------------------------------
# Fill and GDS
# ------------------------------------------------------------------------------

.PHONY: gds
gds: $(FINAL_GDS)

$(FINAL_GDS): $(FLOW_RESULTS)/5_route.odb
	$(ORFS) do-finish do-gds
	mkdir -p $(LAYOUT_DIR)
	cp $(FLOW_RESULTS)/6_final.def $(FINAL_DEF)
	cp $(FLOW_RESULTS)/6_final.v $(LAYOUT_DIR)/gcv_final.v
	cp $(FLOW_RESULTS)/6_final.spef $(LAYOUT_DIR)/gcv_final.spef
	cp $(FLOW_RESULTS)/6_final.sdc $(LAYOUT_DIR)/gcv_final.sdc
	cp $(FLOW_RESULTS)/6_final.gds $@

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

.PHONY: early check-floorplan test-floorplan
early: $(PLACED_DEF)
	signoff run signoff/gcv.toml --early $(PLACED_DEF)
	signoff run signoff/gcv_100.toml --early $(PLACED_DEF)

FLOORPLAN_CHECK = FLOORPLAN_DEF=$(PLACED_DEF) FLOORPLAN_SETTINGS=flow/config.mk \
	FLOORPLAN_VIEWS=$(FLOW_BUILD)/views openroad -exit -no_splash scripts/check_floorplan.tcl

check-floorplan: $(PLACED_DEF)
	$(FLOORPLAN_CHECK)

# The committed bad case must fail the same check.
test-floorplan: $(PLACED_DEF)
	@if FLOORPLAN_EDIT=tests/cases/floorplan_bad.tcl $(FLOORPLAN_CHECK) > $(LAYOUT_DIR)/floorplan_bad.log 2>&1; then \
		cat $(LAYOUT_DIR)/floorplan_bad.log; echo "floorplan check passed a bad floorplan"; exit 1; \
	else \
		grep "^FAIL" $(LAYOUT_DIR)/floorplan_bad.log; echo "floorplan check failed the bad case, as it should"; \
	fi

# A trial global route of the placed design, for the overflow at the channel mouths.
.PHONY: congestion
congestion: $(FLOW_RESULTS)/3_place.odb
	CONGESTION_ODB=$< CONGESTION_REPORT=$(LAYOUT_DIR)/congestion.rpt \
		$(LAYOUT_TOOL) -exit -no_splash flow/congestion.tcl > $(LAYOUT_DIR)/congestion.log 2>&1 \
		|| { tail -20 $(LAYOUT_DIR)/congestion.log; exit 1; }
	grep -E "GRT-9010|^Congestion" $(LAYOUT_DIR)/congestion.log

# A picture of the placed cells and macros, without the grid and wires.
.PHONY: picture
picture: $(PLACED_DEF)
	QT_QPA_PLATFORM=offscreen PICTURE_VIEWS=$(FLOW_BUILD)/views PICTURE_DEF=$(PLACED_DEF) \
		PICTURE_PNG=$(LAYOUT_DIR)/gcv_placed.png openroad -no_splash -exit flow/picture.tcl > $(LAYOUT_DIR)/picture.log 2>&1

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The views take the sign-off extraction of each corner, so they follow a
# sign-off run of the same layout.
SIGNOFF_DIR    := $(abspath $(BUILD))/signoff/gcv
SIGNOFF_B0_DIR := $(abspath $(BUILD))/signoff/gcv_b0
SIGNOFF_100_DIR    := $(abspath $(BUILD))/signoff/gcv_100
SIGNOFF_B0_100_DIR := $(abspath $(BUILD))/signoff/gcv_b0_100
HANDOFF_DIR    := $(abspath $(BUILD))/handoff
HANDOFF_SRAMS  := $(foreach macro,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8,$(FLOW_BUILD)/views/$(macro)_TT_1p8V_25C.lib)
HANDOFF_KIT    := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95

# $(call handoff_views,FOLDER,DATABASE,GDS,SIGNOFF) writes one revision's
# views into FOLDER from its routed database and GDS and the extraction of its
# sign-off run, each corner's timing view in a session of its own. Each
# corner's view is written with the constraints of both grades and the two are
# compared by scripts/compare_liberty.py (equal text, numbers within 0.1 ps or
# 0.1 fF). Where they differ, both are kept (gcv_CORNER.lib for grade 80,
# gcv_100_CORNER.lib for grade 100); where they agree, the grade 100 copy is
# removed. grades.txt says which, corner by corner, with the largest
# difference.
handoff_views = \
	for corner in $(HANDOFF_CORNERS); do \
		test -f $(4)/parasitics/$$corner.spef \
			|| { echo "handoff: no sign-off extraction $(4)/parasitics/$$corner.spef; run make signoff"; exit 1; }; \
	done; \
	rm -rf $(1) && mkdir -p $(1) && \
	cp $(3) $(1)/gcv.gds && \
	cp constraints/gcv_func.sdc constraints/gcv_func_100.sdc constraints/gcv_shift.sdc $(1)/ && \
	run="HANDOFF_DIR=$(1) HANDOFF_ODB=$(2) $(LAYOUT_TOOL) -exit -no_splash flow/handoff.tcl"; \
	env HANDOFF_CORNER=none $$run > $(1)/abstract.log 2>&1 || { tail -20 $(1)/abstract.log; exit 1; }; \
	for corner in $(HANDOFF_CORNERS); do \
		cp $(4)/parasitics/$$corner.spef $(1)/gcv_$$corner.spef; \
		for grade in "" _100; do \
			env HANDOFF_CORNER=$$corner HANDOFF_SPEF=$(1)/gcv_$$corner.spef HANDOFF_VIEW=gcv$$grade \
				HANDOFF_SDC=$(CURDIR)/constraints/gcv_func$$grade.sdc \
				HANDOFF_LIBS="$(HANDOFF_KIT)$$corner.lib $(HANDOFF_SRAMS)" \
				$$run > $(1)/timing_gcv$${grade}_$$corner.log 2>&1 || { tail -20 $(1)/timing_gcv$${grade}_$$corner.log; exit 1; }; \
			test -s $(1)/gcv$${grade}_$$corner.lib || { echo "handoff: no view $(1)/gcv$${grade}_$$corner.lib"; exit 1; }; \
		done; \
		python3 scripts/compare_liberty.py $(1)/gcv_$$corner.lib gcv_$$corner $(1)/gcv_100_$$corner.lib gcv_100_$$corner \
			> $(1)/compare_$$corner.txt; status=$$?; \
		if [ $$status -eq 0 ]; then \
			rm $(1)/gcv_100_$$corner.lib; \
			echo "$$corner: gcv_$$corner.lib serves both grades; $$(cat $(1)/compare_$$corner.txt)" >> $(1)/grades.txt; \
		elif [ $$status -eq 1 ]; then \
			echo "$$corner: gcv_$$corner.lib for grade 80, gcv_100_$$corner.lib for grade 100; $$(cat $(1)/compare_$$corner.txt)" >> $(1)/grades.txt; \
		else \
			cat $(1)/compare_$$corner.txt; exit 1; \
		fi; \
	done; \
	cat $(1)/grades.txt; \
	ls -l $(1)

# The comparison fails two bad copies of A0's slow-corner view: a table value
# moved by 1 ps, and a timing arc's related pin renamed from clk to hclk.
.PHONY: test-compare-liberty
test-compare-liberty:
	@view=$(HANDOFF_DIR)/a0/gcv_ss_100C_1v60.lib; \
	test -s $$view || { echo "test-compare-liberty: no view $$view; run make handoff"; exit 1; }; \
	awk '!done && match($$0, /values\("[0-9.]+/) { value = substr($$0, RSTART + 8, RLENGTH - 8); \
		sub(/values\("[0-9.]+/, sprintf("values(\"%.5f", value + 0.001)); done = 1 } { print }' $$view > $(HANDOFF_DIR)/bad_value.lib; \
	sed '0,/related_pin : "clk"/s//related_pin : "hclk"/' $$view > $(HANDOFF_DIR)/bad_pin.lib; \
	failed=0; \
	for case in bad_value bad_pin; do \
		python3 scripts/compare_liberty.py $(HANDOFF_DIR)/$$case.lib gcv_ss_100C_1v60 $$view gcv_ss_100C_1v60 \
			> $(HANDOFF_DIR)/$$case.txt; status=$$?; cat $(HANDOFF_DIR)/$$case.txt; \
		if [ $$status -eq 1 ] && grep -q "^DIFFER" $(HANDOFF_DIR)/$$case.txt; then echo "$$case: differs, as it should"; \
		else echo "$$case: not found to differ (exit $$status)"; failed=1; fi; \
	done; \
	rm -f $(HANDOFF_DIR)/bad_value.lib $(HANDOFF_DIR)/bad_pin.lib; \
	test $$failed -eq 0 && echo "view comparison failed both bad cases, as it should"

.PHONY: handoff handoff-a0 handoff-b0
handoff: handoff-a0 handoff-b0

handoff-a0: $(FINAL_GDS)
	@$(call handoff_views,$(HANDOFF_DIR)/a0,$(FLOW_RESULTS)/6_final.odb,$(FINAL_GDS),$(SIGNOFF_DIR))

handoff-b0: $(abspath $(BUILD))/b0/layout/gcv_b0_final.gds
	@$(call handoff_views,$(HANDOFF_DIR)/b0,$(abspath $(BUILD))/b0/layout/gcv_b0_final.odb,$<,$(SIGNOFF_B0_DIR))
