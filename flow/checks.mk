# ------------------------------------------------------------------------------
# checks.mk : clock tree, utilization and spare checks of a layout
# ------------------------------------------------------------------------------

# A saved layout is checked with DEF=FOLDER/gcv_final.def, and its SPEF is
# taken from beside the DEF unless SPEF is given.
DEF       ?= $(FINAL_DEF)
SPEF      ?= $(patsubst %.def,%.spef,$(DEF))
CLOCK_SDC ?= constraints/gcv_func_100.sdc
CHECK_DIR := $(abspath $(BUILD))/checks
CHECK_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib \
	$(foreach macro,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8,$(FLOW_BUILD)/views/$(macro)_TT_1p8V_25C.lib)

# A run that hangs is stopped and counts as a failure.
CHECK_RUN = timeout 1800 openroad -exit -no_splash -threads 4

CLOCK_CHECK = CLOCK_DEF=$(abspath $(DEF)) CLOCK_SPEF=$(abspath $(SPEF)) CLOCK_SDC=$(abspath $(CLOCK_SDC)) \
	CLOCK_LIBS="$(CHECK_LIBS)" CLOCK_VIEWS=$(FLOW_BUILD)/views CLOCK_SCRATCH=$(CHECK_DIR) \
	$(CHECK_RUN) scripts/check_clock_tree.tcl

LAYOUT_CHECK = LAYOUT_DEF=$(abspath $(DEF)) LAYOUT_VIEWS=$(FLOW_BUILD)/views LAYOUT_SETTINGS=flow/config.mk \
	$(if $(USED_SPARES),LAYOUT_USED_SPARES=$(abspath $(USED_SPARES))) \
	$(CHECK_RUN) scripts/check_layout.tcl

# $(call run_check,NAME,COMMAND) keeps the log and shows all but the tool's
# own messages.
run_check = mkdir -p $(CHECK_DIR); $(2) > $(CHECK_DIR)/$(1).log 2>&1; status=$$?; \
	grep -v -E '^\[(INFO|WARNING) ' $(CHECK_DIR)/$(1).log; \
	test $$status -eq 0 || { echo "$(1) check: exit $$status, log in $(CHECK_DIR)/$(1).log"; exit 1; }

# $(call bad_case,CASE,COMMAND,FINDINGS) fails unless COMMAND fails with each
# of the FINDINGS on a FAIL line.
bad_case = if $(2) > $(CHECK_DIR)/$(1).log 2>&1; then \
		echo "$(1): the check passed it"; failed=1; \
	else \
		for finding in $(3); do \
			grep "^FAIL" $(CHECK_DIR)/$(1).log | grep -q -F "$$finding" \
				|| { echo "$(1): no FAIL line with '$$finding'"; failed=1; }; \
		done; \
		grep "^FAIL" $(CHECK_DIR)/$(1).log | sed "s/^/$(1): /"; \
	fi;

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

.PHONY: check-clock test-clock-check
check-clock:
	@$(call run_check,clock,$(CLOCK_CHECK))

clock_bad.expect := "register clock pins without a clock" "hclk reaches no flop"

test-clock-check:
	@mkdir -p $(CHECK_DIR); failed=0; \
	$(call bad_case,clock_bad,CLOCK_EDIT=$(CURDIR)/tests/cases/clock_bad.tcl $(CLOCK_CHECK),$(clock_bad.expect)) \
	test $$failed -eq 0 && echo "clock check failed the bad case, as it should"

# ------------------------------------------------------------------------------
# Utilization and spare cells
# ------------------------------------------------------------------------------

.PHONY: check-layout test-layout-checks
check-layout:
	@$(call run_check,layout,$(LAYOUT_CHECK))

LAYOUT_CASES := utilization_bad spare_group_bad spare_spacing_bad spare_share_bad
utilization_bad.expect   := "utilization" "aspect"
spare_group_bad.expect   := "spare_10: no nor2" "clocked by hclk" "reset from sky130_fd_sc_hd__conb_1/LO"
spare_spacing_bad.expect := "nearest neighbour" "standard-cell points"
spare_share_bad.expect   := "of the cell area" "0 resettable scan flops"

test-layout-checks:
	@mkdir -p $(CHECK_DIR); failed=0; \
	$(foreach case,$(LAYOUT_CASES),$(call bad_case,$(case),LAYOUT_EDIT=$(CURDIR)/tests/cases/$(case).tcl $(LAYOUT_CHECK),$($(case).expect))) \
	test $$failed -eq 0 && echo "layout check failed every bad case, as it should"

# ------------------------------------------------------------------------------
# Respin sites
# ------------------------------------------------------------------------------

B0_CHECK = B0_DEF=$(abspath $(DEF)) B0_SPEF=$(abspath $(SPEF)) B0_SDC=$(abspath $(CLOCK_SDC)) \
	B0_LIBS="$(CHECK_LIBS)" B0_VIEWS=$(FLOW_BUILD)/views $(CHECK_RUN) scripts/check_b0_sites.tcl

.PHONY: check-b0 test-b0-check
check-b0:
	@$(call run_check,b0,$(B0_CHECK))

B0_SITE_CASES := b0_sites_bad b0_slack_bad
b0_sites_bad.expect := "spare groups within" "net u_regs.status_read_select"
b0_slack_bad.expect := "grant slack" "count bit slack" "STATUS read select slack" "read data bit 4 slack"

test-b0-check:
	@mkdir -p $(CHECK_DIR); failed=0; \
	$(foreach case,$(B0_SITE_CASES),$(call bad_case,$(case),B0_EDIT=$(CURDIR)/tests/cases/$(case).tcl $(B0_CHECK),$($(case).expect))) \
	test $$failed -eq 0 && echo "B0 site check failed every bad case, as it should"

# ------------------------------------------------------------------------------
# Supply feed points
# ------------------------------------------------------------------------------

# The feed points follow the met5 straps of the layout, so they are written
# again after every change to the grid or the outline.
.PHONY: power-sources
power-sources:
	python3 scripts/power_sources.py --def $(DEF) --config signoff/gcv_feed.toml

# The bad case is written into a scratch copy of the configuration, and the
# script must refuse the short strap.
power_sources_bad.expect := "straps of VSS stop short of an edge"

.PHONY: test-power-sources
test-power-sources:
	@mkdir -p $(CHECK_DIR); \
	sed -f tests/cases/power_sources_bad.sed $(DEF) > $(CHECK_DIR)/power_sources_bad.def; \
	cp signoff/gcv_feed.toml $(CHECK_DIR)/power_sources_bad.toml; \
	if python3 scripts/power_sources.py --def $(CHECK_DIR)/power_sources_bad.def \
		--config $(CHECK_DIR)/power_sources_bad.toml > $(CHECK_DIR)/power_sources_bad.log 2>&1; then \
		echo "power_sources_bad: the script passed it"; exit 1; \
	fi; \
	cat $(CHECK_DIR)/power_sources_bad.log; \
	grep -q -F $(power_sources_bad.expect) $(CHECK_DIR)/power_sources_bad.log \
		&& echo "power sources failed the bad case, as it should"

# ------------------------------------------------------------------------------
# Power grid current density
# ------------------------------------------------------------------------------

# The IR analysis of the sign-off run writes the current of every supply
# resistor. Each segment and via cut must stay within 80% of the average limit
# of the technology LEF, which leaves room for the fast corner's higher
# current. A revision's own analysis is named with IR_DIR.
IR_DIR ?= $(SIGNOFF_DIR)/ir
CURRENT_LEFS = $(foreach macro,sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8,--lef $(FLOW_BUILD)/views/$(macro).lef)
CURRENT_CHECK = python3 scripts/check_current_density.py --def $(abspath $(DEF)) \
	--tech-lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef $(CURRENT_LEFS) --target 0.8

.PHONY: check-current-density test-current-density
check-current-density:
	@$(call run_check,current_density,$(CURRENT_CHECK) \
		--current VDD=$(IR_DIR)/VDD.current.csv --current VSS=$(IR_DIR)/VSS.current.csv)

# Two bad copies of the ground rail's currents: one via4 resistor raised to
# 100 mA, and a line that is cut short.
current_via_bad.expect  := "VSS via4"
current_line_bad.expect := "not understood"

test-current-density:
	@mkdir -p $(CHECK_DIR); failed=0; \
	awk -F, -v OFS=, '!raised && $$1 == "met4" && $$4 == "met5" { $$7 = "1.0e-01"; raised = 1 } { print }' \
		$(IR_DIR)/VSS.current.csv > $(CHECK_DIR)/current_via_bad.csv; \
	{ cat $(IR_DIR)/VSS.current.csv; echo "met4,2655.6500"; } > $(CHECK_DIR)/current_line_bad.csv; \
	$(foreach case,current_via_bad current_line_bad,$(call bad_case,$(case),$(CURRENT_CHECK) \
		--current VDD=$(IR_DIR)/VDD.current.csv --current VSS=$(CHECK_DIR)/$(case).csv,$($(case).expect))) \
	test $$failed -eq 0 && echo "current density check failed both bad cases, as it should"

# The workload's power at the typical corner of the IR analysis, at the slow
# corner of the timing sign-off, and at the fast corner at 1.95 V, cold and
# hot, with the SRAM power of the limits added to each SRAM's Liberty figure.
# The SRAM views are typical only, so every corner takes their typical
# figure. The ratio shows what the 80% target leaves.
POWER_RUN     ?= $(SIGNOFF_DIR)
POWER_CORNERS := tt_025C_1v80:tt_025C_1v80 ss_100C_1v60:ss_100C_1v60 ff_n40C_1v95:ff_n40C_1v95 ff_100C_1v95:ff_n40C_1v95
SRAM_MW       := $(shell sed -n 's/^macro_mw\.sky130_sram_2kbyte_1rw1r_32x512_8 *= *//p' signoff/gcv.limits.toml)

.PHONY: power-corners
power-corners:
	@mkdir -p $(CHECK_DIR); \
	for pair in $(POWER_CORNERS); do \
		corner=$${pair%%:*}; \
		POWER_RUN=$(abspath $(POWER_RUN)) POWER_CORNER=$$corner POWER_EXTRACTION=$${pair##*:} \
		POWER_VIEWS=$(FLOW_BUILD)/views POWER_DEF=$(abspath $(DEF)) \
			$(CHECK_RUN) scripts/power_corners.tcl > $(CHECK_DIR)/power_$$corner.log 2>&1 & \
	done; wait; \
	for pair in $(POWER_CORNERS); do \
		grep -q "^POWER" $(CHECK_DIR)/power_$${pair%%:*}.log \
			|| { echo "power-corners: no figure in $(CHECK_DIR)/power_$${pair%%:*}.log"; exit 1; }; \
	done; \
	for pair in $(POWER_CORNERS); do grep -h "^POWER" $(CHECK_DIR)/power_$${pair%%:*}.log; done \
		| awk -v sram=$(SRAM_MW) '{ total = $$3 + sram * $$8; if (NR == 1) typical = total; \
			printf "%-14s %8.2f mW with %.1f mW for each of %d SRAMs, %.3f of the typical\n", $$2, total, sram, $$8, total / typical }'

# Setup slack at the enable of each SRAM port's clock gate, beside that of the
# port's csb pin, at the slow corner in functional mode.
.PHONY: sram-gates
sram-gates:
	@mkdir -p $(CHECK_DIR)
	GATE_LIBS="$(CHECK_LIBS)" GATE_VIEWS=$(FLOW_BUILD)/views GATE_DEF=$(abspath $(DEF)) GATE_SPEF=$(abspath $(SPEF)) \
		GATE_SDC=$(abspath $(CLOCK_SDC)) $(CHECK_RUN) scripts/sram_gate_slack.tcl > $(CHECK_DIR)/sram_gates.log 2>&1 \
		|| { tail -5 $(CHECK_DIR)/sram_gates.log; exit 1; }
	@grep -E "port [01]|^SRAM GATES" $(CHECK_DIR)/sram_gates.log

# Power by group, SRAM port, clock tree level, unit and register group, and the
# enable duty of every clock gate against the bounds of the specification, from
# a sign-off run's power report, activity and extraction. A grade 100 run takes
# POWER_PERIOD_NS=10.
POWER_PERIOD_NS     ?= 12.5
POWER_SPECIFICATION ?= doc/specification.rst
POWER_RECORD = python3 scripts/power_record.py $(abspath $(POWER_RUN)) --clock-period-ns $(POWER_PERIOD_NS) \
	--specification $(abspath $(POWER_SPECIFICATION))

.PHONY: power-record test-power-record
power-record:
	@mkdir -p $(CHECK_DIR)
	$(POWER_RECORD) > $(CHECK_DIR)/power_record.txt || { cat $(CHECK_DIR)/power_record.txt; exit 1; }
	@cat $(CHECK_DIR)/power_record.txt

# The bad case ties high the enable of the gate that the first row of the
# bounds names, in a copy of the run's activity, and the record must then fail
# on that gate's bound.
test-power-record:
	@mkdir -p $(CHECK_DIR); failed=0; \
	$(POWER_RECORD) --tie-first-bound $(CHECK_DIR)/power_tied.tcl > $(CHECK_DIR)/power_tie.log 2>&1 \
		|| { cat $(CHECK_DIR)/power_tie.log; echo "power record bad case: no activity copy made"; exit 1; }; \
	cat $(CHECK_DIR)/power_tie.log; \
	gate=$$(sed -n 's/^TIED \([^ ]*\) .*/\1/p' $(CHECK_DIR)/power_tie.log); \
	test -n "$$gate" || { echo "power record bad case: no gate tied"; exit 1; }; \
	$(call bad_case,power_tied,$(POWER_RECORD) --activity $(CHECK_DIR)/power_tied.tcl,"clock gate $$gate: enable duty 1.0000 above its bound") \
	rm -f $(CHECK_DIR)/power_tied.tcl; \
	test $$failed -eq 0 && echo "power record failed the tied enable, as it should"

# The workload's power on the clock tree stage's database, with the activity
# of a sign-off run and wires estimated from the placement, so that a tree can
# be judged before routing. Only the change between two estimates is read.
CTS_DEF ?= $(LAYOUT_DIR)/gcv_cts.def

.PHONY: power-estimate
power-estimate: $(CTS_DEF)
	@mkdir -p $(CHECK_DIR)
	POWER_RUN=$(abspath $(POWER_RUN)) POWER_VIEWS=$(FLOW_BUILD)/views POWER_DEF=$(abspath $(CTS_DEF)) \
		POWER_PERIOD_NS=$(shell sed -n 's/^period_ns *= *//p' signoff/gcv.limits.toml | head -1) \
		$(CHECK_RUN) scripts/power_estimate.tcl > $(CHECK_DIR)/power_estimate.log 2>&1 \
		|| { tail -20 $(CHECK_DIR)/power_estimate.log; exit 1; }
	@grep -E "^(CLOCK|ESTIMATE)" $(CHECK_DIR)/power_estimate.log

# ------------------------------------------------------------------------------
# Layout against an earlier release
# ------------------------------------------------------------------------------

# Every drawn layer of A0 against a reference GDS, such as an earlier
# release's built in its own folder. A grid change above met4 may alter via4
# (71/44) and met5 (72/20), which are listed; any other layer that differs
# fails.
REFERENCE_GDS ?=

.PHONY: gds-xor-reference
gds-xor-reference: $(FINAL_GDS)
	@test -n "$(REFERENCE_GDS)" || { echo "gds-xor-reference: REFERENCE_GDS names no file"; exit 1; }
	$(GDS_XOR) --all-layers --may-differ 71/44 --may-differ 72/20 $(REFERENCE_GDS) $(FINAL_GDS)
