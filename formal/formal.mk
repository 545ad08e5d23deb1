# ------------------------------------------------------------------------------
# formal.mk : equivalence proofs of surviving mutants
# ------------------------------------------------------------------------------

FORMAL_DIR     := $(abspath $(BUILD))/formal
FORMAL_SECONDS ?= 300

.PHONY: mutant-proofs test-mutant-proofs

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
