# ------------------------------------------------------------------------------
# layout_b0.mk : stepping B0 layout from the A0 database
# ------------------------------------------------------------------------------

B0_LAYOUT   := $(abspath $(BUILD))/b0/layout
B0_ORFS     := $(abspath $(BUILD))/b0/orfs
B0_RESULTS  := $(B0_ORFS)/results/sky130hd/gcv/b0
B0_START    ?= $(FLOW_RESULTS)/6_final.odb
B0_KIT_LIB  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
B0_VIEWS    := $(foreach macro,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8,$(FLOW_BUILD)/views/$(macro)_TT_1p8V_25C.lib)

# ------------------------------------------------------------------------------
# Metal-only change
# ------------------------------------------------------------------------------

.PHONY: eco-b0
eco-b0: $(B0_LAYOUT)/gcv_b0_final.gds

# The change starts from the final A0 database and is timed with the
# functional constraints of the 100 MHz grade, not with the layout's own,
# which keep B0's reserve on the respin paths. The router works on four
# threads. $(call eco_run,FOLDER) writes into FOLDER.
eco_run = ECO_ODB=$(B0_START) ECO_SDC=$(CURDIR)/constraints/gcv_func_100.sdc \
	ECO_RESULTS=$(1) ECO_REPORTS=$(1)/reports \
	ECO_SLOW_LIBS="$(B0_KIT_LIB)/sky130_fd_sc_hd__ss_100C_1v60.lib $(B0_VIEWS)" \
	ECO_FAST_LIBS="$(B0_KIT_LIB)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(B0_VIEWS)" \
	ECO_RC_TCL=$(FLOW_HOME)/platforms/sky130hd/setRC.tcl \
	ECO_RCX_RULES=$(FLOW_HOME)/platforms/sky130hd/rcx_patterns.rules \
	$(LAYOUT_TOOL) -exit -no_splash flow/eco_b0.tcl > $(1)/eco_b0.log 2>&1

$(B0_LAYOUT)/gcv_b0_final.odb: $(B0_START) $(call content,eco_b0,flow/eco_b0.tcl constraints/gcv_func_100.sdc)
	mkdir -p $(B0_LAYOUT)
	$(call eco_run,$(B0_LAYOUT)) || { rm -f $@; tail -20 $(B0_LAYOUT)/eco_b0.log; exit 1; }
	grep -E "^(PASS|FAIL) |^B0 ECO" $(B0_LAYOUT)/eco_b0.log

# The committed bad case puts a spare inverter every 10 um, which spends more
# spare gates than a change may use, and the script must refuse it. A case
# with no inverters on long nets no longer fails, because the count
# registers sit at the grant's loads and no net of the change is long, and
# one with an inverter every 40 um stayed within 30 gates on some layouts.
# The slack check was last seen to fail on the first trial layout of run 60.
B0_BAD := $(abspath $(BUILD))/b0/eco_bad

.PHONY: test-eco-b0
test-eco-b0: $(B0_START)
	rm -rf $(B0_BAD)
	mkdir -p $(B0_BAD)
	@if ECO_EDIT=$(CURDIR)/tests/cases/eco_b0_bad.tcl $(call eco_run,$(B0_BAD)); then \
		grep -E "^(PASS|FAIL) " $(B0_BAD)/eco_b0.log; echo "B0 change checks passed a bad change"; exit 1; \
	elif grep "^FAIL " $(B0_BAD)/eco_b0.log; then \
		echo "B0 change checks failed the bad case, as they should"; \
	elif grep "^B0 ECO FAILED: .* spare gates for the .* change, above 30" $(B0_BAD)/eco_b0.log; then \
		echo "B0 change refused the bad case at the spare gate limit, as it should"; \
	else \
		tail -5 $(B0_BAD)/eco_b0.log; echo "B0 change stopped on the bad case before its checks"; exit 1; \
	fi

$(B0_LAYOUT)/gcv_b0_final.def $(B0_LAYOUT)/gcv_b0_final.v $(B0_LAYOUT)/gcv_b0_final.sdc \
$(B0_LAYOUT)/eco_spares.txt: $(B0_LAYOUT)/gcv_b0_final.odb

# ------------------------------------------------------------------------------
# GDS
# ------------------------------------------------------------------------------

# The flow's own merge streams the DEF as a variant of its own, with the fill
# and layer maps of A0. Its LEF paths count from the DEF's folder, so the DEF
# is copied there first.
$(B0_LAYOUT)/gcv_b0_final.gds: $(B0_LAYOUT)/gcv_b0_final.def
	rm -rf $(B0_ORFS)
	mkdir -p $(B0_RESULTS) $(B0_ORFS)/logs/sky130hd/gcv/b0
	cp $< $(B0_RESULTS)/6_final.def
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
		WORK_HOME=$(B0_ORFS) FLOW_VARIANT=b0 FLOW_BUILD=$(FLOW_BUILD) OPENROAD_EXE=$(LAYOUT_TOOL) \
		do-gds > $(B0_LAYOUT)/gds.log 2>&1 || { tail -20 $(B0_LAYOUT)/gds.log; exit 1; }
	cp $(B0_RESULTS)/6_final.gds $@
