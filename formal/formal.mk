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

GATING_RELEASE         := 4b842d6
GATING_SECONDS         ?= 300
GATING_CORNER_SECONDS  ?= 900
GATING_UNITS           := gcv_bank_writer gcv_scheduler gcv_verdict

# Wires whose driving logic the proofs replace by held free values
# (gated_cut). The cut cones feed registers that now hold between uses and
# match release 2.1 only where they are read, and without the cuts the
# proofs run out of time on the arithmetic of both sides. A cut keeps every
# behaviour of its cone, so a proof with cuts holds for the full unit, but a
# counterexample can come from a cut value and must be checked without it.
GATING_CUTS_gcv_verdict     := u_multiplier.reduced
GATING_CUTS_gcv_corner_unit := u_fit_test.n11 u_fit_test.pixel_min u_fit_test.pixel_max \
                               u_fit_test.step_i u_fit_test.step_j u_fit_test.span

.PHONY: gating-proofs gating-proof-corner-unit test-gating-proofs

# Each gated unit against its release 2.1 RTL, with the test enable low.
# Every unit is run, and the target fails unless each is proved.
gating-proofs:
	@status=0; \
	$(foreach unit,$(GATING_UNITS),formal/prove_gating.sh $(FORMAL_DIR)/gating/$(unit) $(unit) \
		$(GATING_RELEASE) rtl $(GATING_SECONDS) none $(GATING_CUTS_$(unit)) || status=1;) \
	exit $$status

# The corner unit takes about five and a half minutes, so it has a target of
# its own.
gating-proof-corner-unit:
	@formal/prove_gating.sh $(FORMAL_DIR)/gating/gcv_corner_unit gcv_corner_unit $(GATING_RELEASE) rtl \
		$(GATING_CORNER_SECONDS) none $(GATING_CUTS_gcv_corner_unit)

# The same proof must end in a counterexample on a bank writer whose entry 1
# gate misses the load of a slot's final word, and on a verdict unit whose
# bound gate misses the load of step 11.
test-gating-proofs:
	@status=0; \
	formal/prove_gating.sh $(FORMAL_DIR)/gating/entry_final_bad gcv_bank_writer $(GATING_RELEASE) rtl \
		$(GATING_SECONDS) tests/cases/gating_entry_final_bad.sed; \
	[ $$? -eq 1 ] || status=1; \
	formal/prove_gating.sh $(FORMAL_DIR)/gating/bound_load_bad gcv_verdict $(GATING_RELEASE) rtl \
		$(GATING_SECONDS) tests/cases/gating_bound_load_bad.sed $(GATING_CUTS_gcv_verdict); \
	[ $$? -eq 1 ] || status=1; \
	if [ $$status -eq 0 ]; then echo "both bad cases ended in a counterexample, as they should"; \
	else echo "a bad case ended without a counterexample"; fi; \
	exit $$status
