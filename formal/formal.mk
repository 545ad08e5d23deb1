# ------------------------------------------------------------------------------
# formal.mk : equivalence proofs of surviving mutants
# ------------------------------------------------------------------------------

FORMAL_DIR     := $(abspath $(BUILD))/formal
FORMAL_SECONDS ?= 300

.PHONY: mutant-proofs test-mutant-proofs mutant-104-environment

# Mutant 92 feeds the fit test outside its state. On the gated corner unit
# the proof does not end in 2400 s, because the fit test's stages then hold
# where the mutant loads them. It is proved in three steps instead, each with
# every input free: the mutant equals the release 2.1 corner unit on that
# RTL, the gated mutant equals the release mutant, and the gated corner unit
# equals the release one (gating-proof-corner-unit), so the gated mutant
# equals the gated corner unit. It takes about 12 minutes.
MUTANT_RELEASE_RTL := $(FORMAL_DIR)/release/rtl

mutant-proofs: gating-proof-corner-unit
	@rm -rf $(FORMAL_DIR)/release && mkdir -p $(FORMAL_DIR)/release
	@git archive $(GATING_RELEASE) rtl | tar -x -C $(FORMAL_DIR)/release
	@formal/prove_mutant.sh $(FORMAL_DIR)/mutant_92 gcv_corner_unit $(MUTANT_RELEASE_RTL)/gcv_corner_unit.v \
		tests/cases/mut_92_fit_feed.sed none $(FORMAL_SECONDS) $(MUTANT_RELEASE_RTL)/gcv_fit_test.v
	@RELEASE_SED=$(CURDIR)/tests/cases/mut_92_fit_feed.sed formal/prove_gating.sh $(FORMAL_DIR)/mutant_92_gated \
		gcv_corner_unit $(GATING_RELEASE) rtl $(GATING_CORNER_SECONDS) tests/cases/mut_92_fit_feed.sed \
		$(GATING_CUTS_gcv_corner_unit)
	@echo "mutant 92 proved equivalent on the gated corner unit"

# The first step's proof on a release corner unit that writes its cache
# outside the fit state must end in a counterexample. The other two steps
# are gating proofs, whose bad cases test-gating-proofs runs.
test-mutant-proofs:
	@rm -rf $(FORMAL_DIR)/release_bad && mkdir -p $(FORMAL_DIR)/release_bad
	@git archive $(GATING_RELEASE) rtl | tar -x -C $(FORMAL_DIR)/release_bad
	@formal/prove_mutant.sh $(FORMAL_DIR)/write_bad gcv_corner_unit $(FORMAL_DIR)/release_bad/rtl/gcv_corner_unit.v \
		tests/cases/mut_92_write_bad.sed none $(FORMAL_SECONDS) $(FORMAL_DIR)/release_bad/rtl/gcv_fit_test.v; \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "mutant proof found the bad case's counterexample, as it should"; \
	else echo "mutant proof ended with status $$status on the bad case, expected a counterexample"; exit 1; fi

# Mutant 101 (104 in release 2.1's draw) against the scheduler under the
# assumptions of scheduler_idle_entry.sed. A pass would still not prove the
# mutant in full.
mutant-104-environment:
	@formal/prove_mutant.sh $(FORMAL_DIR)/mutant_104 gcv_scheduler rtl/gcv_scheduler.v \
		tests/cases/mut_104_run_finished.sed formal/scheduler_idle_entry.sed $(FORMAL_SECONDS)

# ------------------------------------------------------------------------------
# Gating proofs
# ------------------------------------------------------------------------------

GATING_RELEASE         := 4b842d6
GATING_SECONDS         ?= 300
GATING_CORNER_SECONDS  ?= 900
GATING_UNITS           := gcv_bank_writer gcv_scheduler gcv_verdict gcv_regs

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
