# ------------------------------------------------------------------------------
# formal.mk : equivalence proofs of surviving mutants
# ------------------------------------------------------------------------------

FORMAL_DIR     := $(abspath $(BUILD))/formal
FORMAL_SECONDS ?= 300

.PHONY: mutant-proofs test-mutant-proofs mutant-104-environment

# Mutant 92 against the corner unit with every input free.
mutant-proofs:
	@formal/prove_mutant.sh $(FORMAL_DIR)/mutant_92 gcv_corner_unit rtl/gcv_corner_unit.v \
		tests/cases/mut_92_fit_feed.sed none $(FORMAL_SECONDS) rtl/gcv_fit_test.v

# The same proof on a corner unit that writes its cache outside the fit
# state must end in a counterexample.
test-mutant-proofs:
	@formal/prove_mutant.sh $(FORMAL_DIR)/write_bad gcv_corner_unit rtl/gcv_corner_unit.v \
		tests/cases/mut_92_write_bad.sed none $(FORMAL_SECONDS) rtl/gcv_fit_test.v; \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "mutant proof found the bad case's counterexample, as it should"; \
	else echo "mutant proof ended with status $$status on the bad case, expected a counterexample"; exit 1; fi

# Mutant 104 against the scheduler under the assumptions of
# scheduler_idle_entry.sed. A pass would still not prove the mutant in full.
mutant-104-environment:
	@formal/prove_mutant.sh $(FORMAL_DIR)/mutant_104 gcv_scheduler rtl/gcv_scheduler.v \
		tests/cases/mut_104_run_finished.sed formal/scheduler_idle_entry.sed $(FORMAL_SECONDS)

# ------------------------------------------------------------------------------
# Gating proofs
# ------------------------------------------------------------------------------

GATING_RELEASE := 4b842d6
GATING_SECONDS ?= 300
GATING_UNITS   := gcv_bank_writer gcv_scheduler gcv_verdict gcv_corner_unit

.PHONY: gating-proofs test-gating-proofs

# Each gated unit against its release 2.1 RTL, with the test enable low.
# Every unit is run, and the target fails unless each is proved.
gating-proofs:
	@status=0; \
	for unit in $(GATING_UNITS); do \
		formal/prove_gating.sh $(FORMAL_DIR)/gating/$$unit $$unit $(GATING_RELEASE) rtl $(GATING_SECONDS) || status=1; \
	done; \
	exit $$status

# The same proof on a bank writer whose entry 1 gate misses the load of a
# slot's final word must end in a counterexample.
test-gating-proofs:
	@formal/prove_gating.sh $(FORMAL_DIR)/gating/entry_final_bad gcv_bank_writer $(GATING_RELEASE) rtl \
		$(GATING_SECONDS) tests/cases/gating_entry_final_bad.sed; \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "gating proof found the bad case's counterexample, as it should"; \
	else echo "gating proof ended with status $$status on the bad case, expected a counterexample"; exit 1; fi
