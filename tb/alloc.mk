# ------------------------------------------------------------------------------
# alloc.mk : allocator testbench on the RTL and netlists
# ------------------------------------------------------------------------------

ALLOC_DIR        := $(abspath $(BUILD))/alloc
ALLOC_BENCH      := tb/gcv_alloc_tb.sv tb/gcv_tb_fabric.sv
ALLOC_NETLIST    ?= $(abspath $(BUILD))/gcv/gcv_final.v
ALLOC_B0_NETLIST ?= $(abspath $(BUILD))/b0/layout/gcv_b0_final.v
ALLOC_SEED       ?= 1
ALLOC_LINES      := ^(alloc |grant |first tiles|queued pair|freed below|seven outstanding|eight outstanding|nine outstanding|ninth request|outstanding pair|ERROR)

# $(call alloc_run,FOLDER,DESIGN,PLUSARGS) runs the testbench on the files
# DESIGN and passes on its verdict line alone.
alloc_run = mkdir -p $(1) && { $(call GATE_SIM,gcv_alloc_tb,$(ALLOC_BENCH) $(2) $(SRAM_MODELS)) $(3) +seed=$(ALLOC_SEED) > $(1)/alloc.log 2>&1; \
	status=$$?; grep -E '$(ALLOC_LINES)' $(1)/alloc.log | head -80; \
	if [ $$status -eq 0 ] && grep -q '^ALLOC PASS' $(1)/alloc.log; then echo "ALLOC PASSED: log $(1)/alloc.log"; exit 0; fi; \
	tail -3 $(1)/alloc.log; echo "ALLOC FAILED: simulator exit $$status, log $(1)/alloc.log"; exit 1; }

# $(call alloc_mutant,FOLDER,RTL,EDIT) copies the folder RTL to FOLDER/rtl
# with gcv_fetch.v changed by the sed script EDIT.
alloc_mutant = rm -rf $(1) && mkdir -p $(1) && cp -r $(2) $(1)/rtl && \
	sed -f $(3) $(2)/gcv_fetch.v > $(1)/rtl/gcv_fetch.v && \
	{ ! cmp -s $(2)/gcv_fetch.v $(1)/rtl/gcv_fetch.v || { echo "$(3) changes nothing in $(2)/gcv_fetch.v"; exit 1; }; }

# $(call alloc_bad,FOLDER,PLUSARGS,FINDING,WHAT) passes only when the run on
# FOLDER/rtl fails with an error line that matches FINDING.
alloc_bad = if ( $(call alloc_run,$(1),$(addprefix $(1)/,$(RTL_FILES)),$(2)) ) > $(1).log 2>&1; then \
		cat $(1).log; echo "allocator testbench passed $(4)"; exit 1; \
	elif grep -E '^ERROR .*($(3))' $(1)/alloc.log | head -5; then \
		echo "allocator testbench failed $(4), as it should"; \
	else \
		cat $(1).log; echo "allocator testbench stopped on $(4) without the expected finding"; exit 1; \
	fi

.PHONY: alloc alloc-rtl alloc-rtl-b0 alloc-gate alloc-gate-b0 test-alloc

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

alloc: alloc-rtl alloc-rtl-b0

alloc-rtl:
	@$(call alloc_run,$(ALLOC_DIR)/rtl,$(RTL_FILES),)

alloc-rtl-b0: b0-sources
	@$(call alloc_run,$(ALLOC_DIR)/rtl_b0,$(B0_RTL_FILES),+b0)

alloc-gate: NETLIST = $(ALLOC_NETLIST)
alloc-gate:
	@$(call gate_netlist,$(ALLOC_DIR)/gate)
	@$(call alloc_run,$(ALLOC_DIR)/gate,$(ALLOC_DIR)/gate/gcv.v,)

alloc-gate-b0: NETLIST = $(ALLOC_B0_NETLIST)
alloc-gate-b0:
	@$(call gate_netlist,$(ALLOC_DIR)/gate_b0)
	@$(call alloc_run,$(ALLOC_DIR)/gate_b0,$(ALLOC_DIR)/gate_b0/gcv.v,+b0)

# ------------------------------------------------------------------------------
# Bad cases
# ------------------------------------------------------------------------------

# A pick that keeps the granted slot must give one tag to two grants, so
# must a pick that passes over a slot freed in the grant's cycle, and a late
# B0 limit must let a ninth window out.
test-alloc: b0-sources
	@$(call alloc_mutant,$(ALLOC_DIR)/pick_bad,rtl,tests/cases/alloc_pick_bad.sed)
	@$(call alloc_bad,$(ALLOC_DIR)/pick_bad,,already in flight|has tag,a pick that keeps the granted slot)
	@$(call alloc_mutant,$(ALLOC_DIR)/free_below_bad,rtl,tests/cases/alloc_free_below_bad.sed)
	@$(call alloc_bad,$(ALLOC_DIR)/free_below_bad,,freed below: grants [0-9]+ and [0-9]+ both have tag,a pick that passes over a slot freed below the grant)
	@$(call alloc_mutant,$(ALLOC_DIR)/limit_bad,$(B0_SRC)/rtl,tests/cases/alloc_limit_bad.sed)
	@$(call alloc_bad,$(ALLOC_DIR)/limit_bad,+b0,windows in flight at the fabric|grants. expected 8,a late outstanding limit)
