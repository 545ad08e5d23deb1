# ------------------------------------------------------------------------------
# b0.mk : stepping B0 synthesis and equivalence
# ------------------------------------------------------------------------------

B0_SRC       ?= $(BUILD)/b0/src
B0_SYNTH_DIR := $(abspath $(BUILD))/b0/synth
B0_RTL_FILES := $(addprefix $(B0_SRC)/,$(RTL_FILES))
B0_NETLIST_ODB ?= $(abspath $(BUILD))/b0/layout/gcv_b0_final.odb

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The patched sources come from b0-sources, whose stamp changes only when a
# source or patch does.
.PHONY: synth-b0
synth-b0: $(B0_SYNTH_DIR)/gcv.v

$(B0_SYNTH_DIR)/gcv.v: $(B0_SRC)/applied $(call content,synth_b0,constraints/gcv_func_100.sdc tools/synth.tcl)
	@mkdir -p $(B0_SYNTH_DIR)
	$(SYNTH_TOOL) tools/synth.tcl $(B0_SYNTH_DIR) constraints/gcv_func_100.sdc $(B0_RTL_FILES) > $(B0_SYNTH_DIR)/synth.log 2>&1 \
		|| { tail -20 $(B0_SYNTH_DIR)/synth.log; exit 1; }
	@grep -E "FLOW-040|PROOF-001" $(B0_SYNTH_DIR)/synth.log

# ------------------------------------------------------------------------------
# Equivalence of the B0 routed netlist with the patched RTL
# ------------------------------------------------------------------------------

# As for A0: the checker runs in the resolved build folder with its inputs
# one level down, and the reference may hold only the listed unknown values.
B0_EQUIV_DIR = $(realpath $(BUILD))/b0/equiv
CLOCK_GATE_LEAF_CELL ?= $(shell sed -n 's/^export CLOCK_GATE_LEAF_CELL *= *//p' flow/late_stages.mk)

# The proof takes three jobs, each of which must pass:
#   rtl     the patched RTL against B0's synthesized netlist, guided by the
#           stages of that synthesis
#   layout  that netlist against the routed netlist with every clock gate
#           copy merged back into its gate
#   copies  the merged netlist against the routed one, register by register,
#           with the copies taken as copies of their gate
# One job from the RTL to the routed netlist found no relation between the
# registers within 1668 s, because the clock tree's 998 gate copies match
# nothing in the RTL or in synthesis. Without them the routed netlist is
# proved in seconds.
B0_EQUIV_JOBS := rtl layout copies

.PHONY: equiv-b0
equiv-b0: $(B0_NETLIST_ODB) $(B0_SYNTH_DIR)/gcv.v
	rm -rf $(B0_EQUIV_DIR)
	mkdir -p $(B0_EQUIV_DIR)/inputs
	cp -r $(B0_SYNTH_DIR)/stages $(B0_EQUIV_DIR)/inputs/stages
	$(SYNTH_TOOL) ref --top gcv --lib $(KIT_LIB) $(foreach lib,$(SRAM_LIBS),--lib $(lib)) \
		--remove-port scan_out --findings $(B0_EQUIV_DIR)/findings.txt -o $(B0_EQUIV_DIR)/inputs/reference.v \
		$(B0_RTL_FILES) > $(B0_EQUIV_DIR)/reference.log 2>&1 || { tail -20 $(B0_EQUIV_DIR)/reference.log; exit 1; }
	{ grep -E '^(x|z|undriven|full_case|parallel_case) ' $(B0_EQUIV_DIR)/findings.txt | grep -vxE '$(EQUIV_X_NETS)'; \
		grep SV-276 $(B0_EQUIV_DIR)/reference.log | grep -vE 'read of ($(EQUIV_X_READS)) '; } > $(B0_EQUIV_DIR)/unknowns.txt || true
	@if [ -s $(B0_EQUIV_DIR)/unknowns.txt ]; then \
		cat $(B0_EQUIV_DIR)/unknowns.txt; echo "equiv-b0: the reference holds unknown values that the job does not list"; exit 1; fi
	python3 scripts/remove_output.py $(B0_SYNTH_DIR)/gcv.v scan_out $(B0_EQUIV_DIR)/inputs/synth.v
	EQUIV_ODB=$(B0_NETLIST_ODB) EQUIV_NETLIST=$(B0_EQUIV_DIR)/inputs/routed.v \
		$(LAYOUT_TOOL) -exit -no_splash flow/equiv_netlist.tcl > $(B0_EQUIV_DIR)/netlist.log 2>&1 \
		|| { tail -20 $(B0_EQUIV_DIR)/netlist.log; exit 1; }
	EQUIV_ODB=$(B0_NETLIST_ODB) EQUIV_NETLIST=$(B0_EQUIV_DIR)/inputs/merged.v EQUIV_MERGE_GATE_COPIES=1 \
		CLOCK_GATE_LEAF_CELL=$(CLOCK_GATE_LEAF_CELL) \
		$(LAYOUT_TOOL) -exit -no_splash flow/equiv_netlist.tcl > $(B0_EQUIV_DIR)/merged.log 2>&1 \
		|| { tail -20 $(B0_EQUIV_DIR)/merged.log; exit 1; }
	@grep 'gate copies' $(B0_EQUIV_DIR)/merged.log
	for job in $(B0_EQUIV_JOBS); do \
		sed -e 's|@KIT_LIB@|$(KIT_LIB)|' -e 's|@SRAM_LIBS@|$(subst $(space),$(comma) ,$(strip $(SRAM_LIBS)))|' \
			tools/equiv_b0_$$job.yaml > $(B0_EQUIV_DIR)/job_$$job.yaml; \
		(cd $(B0_EQUIV_DIR) && $(EQUIV_TOOL) --config job_$$job.yaml > equiv_$$job.log 2>&1); status=$$?; \
		echo "equiv-b0 $$job: exit $$status"; tail -1 $(B0_EQUIV_DIR)/equiv_$$job.log | cut -c1-400; \
		test $$status -eq 0 || exit 1; \
	done
