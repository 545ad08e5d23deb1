# -----------------------------------------------------------------------------
# eco.mk : stepping B0 sources and function checks
# -----------------------------------------------------------------------------

B0_SRC    := $(BUILD)/b0/src
B0_INPUTS := $(sort $(shell find rtl tb -type f) $(wildcard eco/*.patch))

.PHONY: b0-sources function-b0

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------

# B0 is the frozen A0 source with the two patches applied, rebuilt from a
# clean copy whenever either tree or a patch changes. A patch that does not
# apply cleanly stops the build and leaves no stamp.
b0-sources: $(B0_SRC)/applied

$(B0_SRC)/applied: $(call content,b0_sources,$(B0_INPUTS))
	rm -rf $(B0_SRC)
	mkdir -p $(B0_SRC)
	cp -r rtl tb $(B0_SRC)/
	patch -d $(B0_SRC) -p1 --batch --forward --no-backup-if-mismatch --reject-file=- < eco/gcv_b0_rtl.patch
	patch -d $(B0_SRC) -p1 --batch --forward --no-backup-if-mismatch --reject-file=- < eco/gcv_b0_tb.patch
	touch $@

# -----------------------------------------------------------------------------
# Function checks
# -----------------------------------------------------------------------------

function-b0: b0-sources
	signoff run signoff/gcv_b0.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/function_b0
