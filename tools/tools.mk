# ------------------------------------------------------------------------------
# tools.mk : synthesis, layout, simulation and equivalence tools
# ------------------------------------------------------------------------------

SYNTH_TOOL  := gatesyn
LAYOUT_TOOL := /usr/local/bin/laypnr
EQUIV_TOOL  := eqcheck

FLOW_BUILD   ?= $(abspath $(BUILD))/flow
FLOW_RESULTS ?= $(FLOW_BUILD)/orfs/results/sky130hd/gcv/base
SYNTH_DIR    := $(FLOW_BUILD)/synth
RTL_FILES    := $(sort $(wildcard rtl/*.v))
KIT_LIB      := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIBS    := $(foreach macro,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8,$(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/$(macro)_TT_1p8V_25C.lib)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

.PHONY: synth
synth: $(SYNTH_DIR)/gcv.v

$(SYNTH_DIR)/gcv.v: $(call content,synth,$(RTL_FILES) constraints/gcv_func_100.sdc tools/synth.tcl)
	@mkdir -p $(SYNTH_DIR)
	$(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) constraints/gcv_func_100.sdc $(RTL_FILES) > $(SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(SYNTH_DIR)/synth.log
	tclsh flow/unit_cells.tcl $@ $(KIT_LIB) $(SRAM_LIBS) | tee $(SYNTH_DIR)/units.txt

# ------------------------------------------------------------------------------
# Equivalence of the placed netlist with the RTL
# ------------------------------------------------------------------------------

# The checker refuses inputs in its working folder and paths through a link,
# so it runs in the real build folder with its inputs one level down. The
# folder is resolved when the recipe runs, after placement has made it.
EQUIV_DIR = $(realpath $(BUILD))/flow/equiv

# Unknown values of the reference that the job lets stand for any value: the
# arms that case chains never reach, and the reads past the end of the fetch's
# and scheduler's slot vectors. Any other stops the check for review.
EQUIV_X_NETS  := x (Const|Index) in gcv|x u_control\.u_fetch\.beat_(index|length)
EQUIV_X_READS := slot_beats|slot_length|slot_state|slot_complete

.PHONY: equiv
equiv: $(FLOW_RESULTS)/3_place.odb $(SYNTH_DIR)/gcv.v
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/inputs
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/inputs/stages
	$(SYNTH_TOOL) ref --top gcv --lib $(KIT_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) \
		--remove-port scan_out --findings $(EQUIV_DIR)/findings.txt -o $(EQUIV_DIR)/inputs/reference.v \
		$(RTL_FILES) > $(EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(EQUIV_DIR)/reference.log; exit 1; }
	{ grep -E '^(x|z|undriven|full_case|parallel_case) ' $(EQUIV_DIR)/findings.txt | grep -vxE '$(EQUIV_X_NETS)'; \
		grep SV-276 $(EQUIV_DIR)/reference.log | grep -vE 'read of ($(EQUIV_X_READS)) '; } > $(EQUIV_DIR)/unknowns.txt || true
	@if [ -s $(EQUIV_DIR)/unknowns.txt ]; then \
		cat $(EQUIV_DIR)/unknowns.txt; echo "equiv: the reference holds unknown values that the job does not list"; exit 1; fi
	EQUIV_ODB=$(FLOW_RESULTS)/3_place.odb EQUIV_NETLIST=$(EQUIV_DIR)/inputs/placed.v \
		$(LAYOUT_TOOL) -exit -no_splash flow/equiv_netlist.tcl > $(EQUIV_DIR)/netlist.log 2>&1 \
		|| { tail -20 $(EQUIV_DIR)/netlist.log; exit 1; }
	sed -e 's|@KIT_LIB@|$(KIT_LIB)|' -e 's|@SRAM_LIBS@|$(subst $(space),$(comma) ,$(strip $(SRAM_LIBS)))|' \
		tools/equiv.yaml > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > equiv.log 2>&1; status=$$?; tail -5 equiv.log; exit $$status

space := $(subst ,, )
comma := ,

# ------------------------------------------------------------------------------
# Gate-level simulation
# ------------------------------------------------------------------------------

# $(call GATE_SIM,TOP,FILES) compiles and runs a testbench on a netlist with
# the kit's functional cell models, four-state from X and without timing.
GATE_SIM = poppy sim -nospecify --threads 1 --build-threads 1 -DFUNCTIONAL -DUNIT_DELAY= \
	$(foreach model,$(KIT_MODELS),-v $(model)) --top $(1) $(2)

# $(call SIM_TIMESCALE,UNIT/PRECISION) gives a time unit to the files that
# set none. The main testbench relies on it, because the sign-off command
# passes the bench's timescale from design.json. Without it the simulator
# rounds the half period of 6.25 ns to 6 ns.
SIM_TIMESCALE = --timescale $(1)

# $(call four_state,FOLDER) resets FOLDER/gcv.v from X and lists the outputs
# left unknown.
four_state = $(call GATE_SIM,gcv_reset_tb,tb/gcv_reset_tb.sv $(1)/gcv.v $(SRAM_MODELS)) > $(1)/reset.log 2>&1; \
	status=$$?; sed -n '/ns after release/,/^FOUR-STATE/p' $(1)/reset.log; \
	if [ $$status -eq 0 ] && grep -q '^FOUR-STATE PASSED' $(1)/reset.log; then exit 0; fi; \
	tail -3 $(1)/reset.log; echo "FOUR-STATE FAILED: simulator exit $$status, log $(1)/reset.log"; exit 1

.PHONY: four-state test-four-state
four-state:
	@$(call gate_netlist,$(GATE_DIR)/reset)
	@$(call four_state,$(GATE_DIR)/reset)

# The committed bad case must leave a control output unknown, not merely stop the run.
test-four-state:
	@$(call gate_netlist,$(GATE_DIR)/reset_bad,tests/cases/four_state_bad.sed)
	@if ( $(call four_state,$(GATE_DIR)/reset_bad) ) > $(GATE_DIR)/reset_bad.log 2>&1; then \
		cat $(GATE_DIR)/reset_bad.log; echo "four-state check passed a netlist with an unknown output"; exit 1; \
	elif grep '^UNKNOWN ' $(GATE_DIR)/reset_bad.log; then \
		echo "four-state check failed the bad case, as it should"; \
	else \
		cat $(GATE_DIR)/reset_bad.log; echo "four-state check stopped on the bad case without an unknown output"; exit 1; \
	fi

-include tools/b0.mk
