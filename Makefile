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
-include flow/checks.mk

# -----------------------------------------------------------------------------
# Continuous integration
# -----------------------------------------------------------------------------

# Every step runs even when an earlier one fails, and the last line counts
# them, so one run shows every failure.
CI_STEPS = model-check function place check-floorplan test-floorplan equiv early

.PHONY: ci function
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

# -----------------------------------------------------------------------------
# Sign-off
# -----------------------------------------------------------------------------

# The layout from synthesis, every check of the sign-off command in both
# modes and at every corner, the project's own checks with their bad cases,
# and the hand-off views. It runs outside CI. The clock check reads the
# sign-off extraction of the slow corner. Every step runs even when an
# earlier one fails, and the last line counts them.
OWN_CHECKS = check-clock check-layout check-b0 scan-shift four-state \
             test-clock-check test-layout-checks test-b0-check test-scan-shift test-four-state

.PHONY: signoff
signoff: gds
	@passed=0; failed=0; \
	echo "=== signoff run"; \
	if signoff run signoff/gcv.toml --out $(SIGNOFF_DIR); then passed=$$((passed + 1)); \
	else failed=$$((failed + 1)); echo "=== signoff run FAILED"; fi; \
	for step in $(OWN_CHECKS) handoff; do \
		echo "=== $$step"; \
		if $(MAKE) --no-print-directory $$step SPEF=$(SIGNOFF_DIR)/parasitics/ss_100C_1v60.spef; \
		then passed=$$((passed + 1)); else failed=$$((failed + 1)); echo "=== $$step FAILED"; fi; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
