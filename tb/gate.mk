# ------------------------------------------------------------------------------
# gate.mk : simulations of the routed netlist
# ------------------------------------------------------------------------------

NETLIST     ?= $(LAYOUT_DIR)/gcv_final.v
GATE_DIR    := $(abspath $(BUILD))/scan
SCAN_CHAINS := $(shell sed -n 's/^export *SCAN_CHAINS *= *//p' flow/config.mk)
KIT_MODELS  := $(addprefix $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/,primitives.v sky130_fd_sc_hd.v)
SRAM_MODELS := $(sort $(wildcard tb/models/*.v))

# $(call gate_netlist,FOLDER,EDIT) writes the simulation copy FOLDER/gcv.v of
# the netlist, changed by the sed script EDIT if one is given.
gate_netlist = rm -rf $(1) && mkdir -p $(1) && python3 scripts/sim_netlist.py $(NETLIST) $(1)/gcv.v \
	$(if $(2),&& sed -f $(2) $(1)/gcv.v > $(1)/edited.v && \
	{ ! cmp -s $(1)/gcv.v $(1)/edited.v || { echo "$(2) changes nothing in $(NETLIST)"; exit 1; }; } && \
	mv $(1)/edited.v $(1)/gcv.v)

# ------------------------------------------------------------------------------
# Scan shift
# ------------------------------------------------------------------------------

# $(call scan_shift,FOLDER) traces the chains of FOLDER/gcv.v and shifts a
# pattern through each of them in shift mode.
scan_shift = python3 scripts/scan_chains.py $(1)/gcv.v --chains $(SCAN_CHAINS) --plusargs $(1)/chains.args || exit 1; \
	$(call GATE_SIM,gcv_scan_tb,tb/gcv_scan_tb.sv $(1)/gcv.v $(SRAM_MODELS)) $$(cat $(1)/chains.args) > $(1)/shift.log 2>&1; \
	status=$$?; grep -E '^(Chain| +[0-9]+ )' $(1)/shift.log; \
	if [ $$status -eq 0 ] && grep '^SCAN SHIFT PASSED' $(1)/shift.log; then exit 0; fi; \
	tail -5 $(1)/shift.log; echo "SCAN SHIFT FAILED: simulator exit $$status, log $(1)/shift.log"; exit 1

.PHONY: scan-shift test-scan-shift
scan-shift:
	@$(call gate_netlist,$(GATE_DIR)/shift)
	@$(call scan_shift,$(GATE_DIR)/shift)

# The committed bad case must break a chain in simulation, not merely stop the run.
test-scan-shift:
	@$(call gate_netlist,$(GATE_DIR)/shift_bad,tests/cases/scan_shift_bad.sed)
	@if ( $(call scan_shift,$(GATE_DIR)/shift_bad) ) > $(GATE_DIR)/shift_bad.log 2>&1; then \
		cat $(GATE_DIR)/shift_bad.log; echo "scan shift check passed a broken chain"; exit 1; \
	elif grep -E '^ +[0-9]+ .* FAIL' $(GATE_DIR)/shift_bad.log; then \
		echo "scan shift check failed the bad case, as it should"; \
	else \
		cat $(GATE_DIR)/shift_bad.log; echo "scan shift check stopped on the bad case without a broken chain"; exit 1; \
	fi
