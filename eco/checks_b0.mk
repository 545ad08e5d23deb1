# ------------------------------------------------------------------------------
# checks_b0.mk : base layer XOR and spare map of stepping B0
# ------------------------------------------------------------------------------

A0_GDS    ?= $(FINAL_GDS)
A0_DEF    ?= $(FINAL_DEF)
B0_LAYOUT ?= $(abspath $(BUILD))/b0/layout
B0_GDS    ?= $(B0_LAYOUT)/gcv_b0_final.gds
B0_DEF    ?= $(B0_LAYOUT)/gcv_b0_final.def
B0_USAGE  ?= $(B0_LAYOUT)/eco_spares.txt
SPARE_DOC ?= doc/spare_map.rst

# The XOR needs a Python that has the klayout module.
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
GDS_XOR   = timeout 1800 nice -n 5 $(KLAYOUT_PYTHON) scripts/gds_xor.py --jobs 4
SPARE_MAP = python3 scripts/spare_map.py --lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

# ------------------------------------------------------------------------------
# Base layers
# ------------------------------------------------------------------------------

.PHONY: gds-xor test-gds-xor
gds-xor:
	@$(call run_check,gds_xor,$(GDS_XOR) $(A0_GDS) $(B0_GDS))

gds_moved_cell.expect := "diff.drawing 65/20" "poly.drawing 66/20" "licon1.drawing 66/44" "nwell.drawing 64/20"

test-gds-xor:
	@mkdir -p $(CHECK_DIR); failed=0; \
	$(KLAYOUT_PYTHON) tests/cases/gds_moved_cell.py $(A0_GDS) $(CHECK_DIR)/gcv_moved.gds || exit 1; \
	$(call bad_case,gds_moved_cell,$(GDS_XOR) $(A0_GDS) $(CHECK_DIR)/gcv_moved.gds,$(gds_moved_cell.expect)) \
	rm -f $(CHECK_DIR)/gcv_moved.gds; \
	test $$failed -eq 0 && echo "GDS XOR failed the moved cell, as it should"

# ------------------------------------------------------------------------------
# Spare map
# ------------------------------------------------------------------------------

# Without a B0 layout, B0_DEF=$(A0_DEF) B0_USAGE= maps A0 with no change.
.PHONY: spare-map test-spare-map
spare-map:
	@$(call run_check,spare_map,$(SPARE_MAP) $(A0_DEF) $(B0_DEF) $(if $(B0_USAGE),--usage $(B0_USAGE)) --out $(SPARE_DOC))

spare_map_bad.expect := "is not a spare gate" "spare_5_nand2_1 is used in B0" "is listed but all its inputs are on its tie" \
	"its total line says 3" "over the limit of 30"

# The edited DEF stands in for B0. The map must pass it with the usage that
# matches the edit and fail it with the bad one.
test-spare-map:
	@mkdir -p $(CHECK_DIR); failed=0; \
	sed -f tests/cases/spare_map_b0.sed $(A0_DEF) > $(CHECK_DIR)/spare_map_b0.def || exit 1; \
	$(SPARE_MAP) $(A0_DEF) $(CHECK_DIR)/spare_map_b0.def --usage tests/cases/spare_map_good.txt \
		--out $(CHECK_DIR)/spare_map_good.rst > $(CHECK_DIR)/spare_map_good.log 2>&1 \
		|| { echo "spare_map_good: the check failed it"; grep "^FAIL" $(CHECK_DIR)/spare_map_good.log; failed=1; }; \
	$(call bad_case,spare_map_bad,$(SPARE_MAP) $(A0_DEF) $(CHECK_DIR)/spare_map_b0.def \
		--usage tests/cases/spare_map_bad.txt --out $(CHECK_DIR)/spare_map_bad.rst,$(spare_map_bad.expect)) \
	rm -f $(CHECK_DIR)/spare_map_b0.def; \
	test $$failed -eq 0 && echo "spare map passed the matching use and failed the bad one, as it should"
