# -----------------------------------------------------------------------------
# Makefile : gcv build, test and sign-off targets
# -----------------------------------------------------------------------------

BUILD ?= build
export BUILD

.PHONY: all
all: place

-include model/murphi/model.mk
-include model/model_cases.mk
-include tools/tools.mk
-include flow/flow.mk
