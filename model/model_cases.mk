# -----------------------------------------------------------------------------
# model_cases.mk : reference model check and test-case generation
# -----------------------------------------------------------------------------

PYTHON     ?= python3
CASES_DIR  ?= tests/cases

.PHONY: cases model-check lens-error

cases: model-check
	$(PYTHON) model/gen_cases.py $(CASES_DIR)

model-check:
	$(PYTHON) model/gcv_model.py --self-check

lens-error:
	$(PYTHON) model/gcv_model.py --lens-error
