# ------------------------------------------------------------------------------
# dispatch.mk : proof of the scheduler's single dispatch pick
# ------------------------------------------------------------------------------

# The age order must give exactly one oldest eligible entry. The testbench's
# workload never holds entries 0 and 4 eligible together, so the sign-off
# mutant 32, which drops that pair from the pick, survives it. The proof
# covers every state that the scheduler can reach from reset with its inputs
# free.
DISPATCH_SECONDS ?= 120

.PHONY: dispatch-proof test-dispatch-proof

dispatch-proof:
	@formal/prove_property.sh $(FORMAL_DIR)/dispatch gcv_scheduler rtl/gcv_scheduler.v \
		formal/dispatch_onehot.sed none $(DISPATCH_SECONDS) formal/clock_gate_pass.v

test-dispatch-proof:
	@formal/prove_property.sh $(FORMAL_DIR)/dispatch_mutant_32 gcv_scheduler rtl/gcv_scheduler.v \
		formal/dispatch_onehot.sed tests/cases/mut_32_dispatch.sed $(DISPATCH_SECONDS) formal/clock_gate_pass.v; \
	status=$$?; \
	if [ $$status -eq 1 ]; then echo "dispatch proof found mutant 32's counterexample, as it should"; \
	else echo "dispatch proof ended with status $$status on mutant 32, expected a counterexample"; exit 1; fi
