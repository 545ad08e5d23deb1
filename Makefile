# -----------------------------------------------------------------------------
# Makefile : gcv build, test and sign-off targets
# -----------------------------------------------------------------------------

BUILD ?= build
export BUILD

# Stages depend on the content of their inputs, not on their dates, because
# a new checkout gives every file a new date. $(call content,NAME,FILES) names
# a stamp whose date changes only when the content of FILES changes.
STAMP_DIR := $(abspath $(BUILD))/stamps
content = $(shell mkdir -p $(STAMP_DIR) && sha256sum $(2) > $(STAMP_DIR)/$(1).$$$$ && \
	{ cmp -s $(STAMP_DIR)/$(1).$$$$ $(STAMP_DIR)/$(1).sha || mv $(STAMP_DIR)/$(1).$$$$ $(STAMP_DIR)/$(1).sha; } && \
	rm -f $(STAMP_DIR)/$(1).$$$$ && \
	echo $(STAMP_DIR)/$(1).sha || echo $(STAMP_DIR)/$(1).unreadable-input)

.PHONY: all
all: place

-include model/murphi/model.mk
-include model/model_cases.mk
-include tools/tools.mk
-include flow/flow.mk
-include tb/gate.mk
-include tb/alloc.mk
-include tb/bench.mk
-include tb/port_gates.mk
-include flow/checks.mk
-include eco/eco.mk
-include eco/layout_b0.mk
-include eco/checks_b0.mk
-include formal/formal.mk
-include formal/dispatch.mk

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Every step runs even when an earlier one fails, and the last line counts
# them, so one run shows every failure.
CI_STEPS = model-check functions alloc test-alloc ahb-resets test-ahb-resets test-ahb-release test-lookahead port-gates test-port-gates test-mutant-proofs gating-proofs test-gating-proofs dispatch-proof test-dispatch-proof place check-floorplan test-floorplan equiv early

.PHONY: ci function functions
ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
		else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	test $$failed -eq 0

function:
	signoff run signoff/gcv.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function

# The function checks of A0 and B0 side by side, since each takes minutes.
functions:
	$(MAKE) --no-print-directory -j 2 -O function function-b0

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# Both revisions: A0 from synthesis to GDS, then the metal-only change that
# makes B0 from A0's routed database. Each layout gets every check of the
# sign-off command at both grades (80 and 100 MHz), in both modes and at every
# corner, and the project's own checks with their bad cases. The clock checks
# read each run's extraction of the slow corner, and the grid current check
# the 100 MHz run's, which draws more. The power record of each run checks
# the clock gate enables against their bounds. The hand-off views of both
# come last.
# Every step runs even when an earlier one fails, and the last line counts
# them.
OWN_CHECKS = check-clock check-layout check-b0 sram-gates scan-shift four-state alloc-gate \
             test-clock-check test-layout-checks test-b0-check test-scan-shift test-four-state \
             test-current-density test-alloc ahb-resets test-ahb-resets test-ahb-release test-lookahead port-gates test-port-gates \
             mutant-proofs test-mutant-proofs gating-proofs test-gating-proofs dispatch-proof test-dispatch-proof
B0_STEPS   = eco-b0 test-eco-b0 synth-b0 equiv-b0
B0_CHECKS  = check-clock check-layout scan-shift four-state alloc-gate-b0 gds-xor spare-map \
             test-gds-xor test-spare-map
B0_VARS    = DEF=$(abspath $(BUILD))/b0/layout/gcv_b0_final.def \
             SPEF=$(SIGNOFF_B0_DIR)/parasitics/ss_100C_1v60.spef \
             NETLIST=$(abspath $(BUILD))/b0/layout/gcv_b0_final.v \
             USED_SPARES=$(abspath $(BUILD))/b0/layout/eco_spares.txt \
             IR_DIR=$(SIGNOFF_B0_100_DIR)/ir

# After a change that moves the main figures, SIGNOFF_RECORD=--record makes
# both runs renew runs/signoff.csv, which is then committed.
SIGNOFF_RECORD ?=

.PHONY: signoff
signoff: gds b0-sources
	@passed=0; failed=0; \
	step() { echo "=== $$*"; if "$$@"; then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$* FAILED"; fi; }; \
	step signoff run signoff/gcv.toml $(SIGNOFF_RECORD) --out $(SIGNOFF_DIR); \
	step signoff run signoff/gcv_100.toml $(SIGNOFF_RECORD) --out $(SIGNOFF_100_DIR); \
	for check in $(OWN_CHECKS); do \
		step $(MAKE) --no-print-directory $$check SPEF=$(SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef; \
	done; \
	step $(MAKE) --no-print-directory check-current-density IR_DIR=$(SIGNOFF_100_DIR)/ir; \
	step $(MAKE) --no-print-directory power-record POWER_RUN=$(SIGNOFF_DIR); \
	step $(MAKE) --no-print-directory power-record POWER_RUN=$(SIGNOFF_100_DIR) POWER_PERIOD_NS=10; \
	step $(MAKE) --no-print-directory test-power-record POWER_RUN=$(SIGNOFF_DIR); \
	for target in $(B0_STEPS); do step $(MAKE) --no-print-directory $$target; done; \
	step signoff run signoff/gcv_b0.toml $(SIGNOFF_RECORD) --out $(SIGNOFF_B0_DIR); \
	step signoff run signoff/gcv_b0_100.toml $(SIGNOFF_RECORD) --out $(SIGNOFF_B0_100_DIR); \
	for check in $(B0_CHECKS) check-current-density; do \
		step $(MAKE) --no-print-directory $$check $(B0_VARS); \
	done; \
	step $(MAKE) --no-print-directory power-record POWER_RUN=$(SIGNOFF_B0_DIR); \
	step $(MAKE) --no-print-directory power-record POWER_RUN=$(SIGNOFF_B0_100_DIR) POWER_PERIOD_NS=10; \
	step $(MAKE) --no-print-directory handoff; \
	step $(MAKE) --no-print-directory test-compare-liberty; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
