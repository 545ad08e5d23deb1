# ------------------------------------------------------------------------------
# bench.mk : testbench runs on the RTL and their bad cases
# ------------------------------------------------------------------------------

BENCH_DIR     := $(abspath $(BUILD))/bench
BENCH_FILES   := tb/gcv_tb_fabric.sv tb/gcv_tb.sv
BENCH_PERIODS := 12.5 10
BENCH_TIMESCALE := $(shell python3 -c "import json; print(json.load(open('design.json'))['bench']['timescale'])")
AHB_RESET_RUN := +test=ahb_resets +seed=11
RESET_RUN     := +test=resets +seed=10
FRAME_RUN     := +test=frame +seed=9
BENCH_LINES   := ^(sweep [0-9] outcomes|ERROR|BENCH)

# $(call bench_run,FOLDER,RTL,PLUSARGS) runs the testbench on the files RTL
# and passes only on BENCH PASS with no error line.
bench_run = mkdir -p $(1) && { $(call GATE_SIM,gcv_tb,$(call SIM_TIMESCALE,$(BENCH_TIMESCALE)) $(BENCH_FILES) $(2) $(SRAM_MODELS)) $(3) > $(1)/bench.log 2>&1; \
	status=$$?; grep -E '$(BENCH_LINES)' $(1)/bench.log | head -12; \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(1)/bench.log && ! grep -q '^\(ERROR\|BENCH FAIL\)' $(1)/bench.log; then \
		echo "BENCH PASSED: log $(1)/bench.log"; exit 0; fi; \
	tail -n 3 $(1)/bench.log; echo "BENCH FAILED: simulator exit $$status, log $(1)/bench.log"; exit 1; }

# $(call bench_bad,NAME,PERIOD,FINDING,RUN) applies tests/cases/NAME.patch to
# a copy of rtl/ and passes only when the run RUN at PERIOD fails there with
# an error line that matches FINDING.
bench_bad = folder=$(BENCH_DIR)/$(1)_$(2); rm -rf $$folder && mkdir -p $$folder && cp -r rtl $$folder/rtl && \
	patch -d $$folder -p1 --batch --forward --no-backup-if-mismatch --reject-file=- < tests/cases/$(1).patch > /dev/null \
		|| { echo "tests/cases/$(1).patch does not apply"; exit 1; }; \
	if ( $(call bench_run,$$folder,$(addprefix $$folder/,$(RTL_FILES)),$(4) +period_ns=$(2)) ) > $$folder.log 2>&1; then \
		cat $$folder.log; echo "$(call run_name,$(4)) passed $(1) at $(2) ns"; exit 1; \
	elif grep -E '^ERROR .*($(3))' $$folder/bench.log | head -3; then \
		echo "$(call run_name,$(4)) failed $(1) at $(2) ns, as it should"; \
	else \
		cat $$folder.log; echo "$(call run_name,$(4)) stopped on $(1) at $(2) ns without the expected finding"; exit 1; \
	fi

# $(call run_name,RUN) names a run after its test, such as "resets run".
run_name = $(patsubst +test=%,%,$(firstword $(1))) run

.PHONY: ahb-resets test-ahb-resets test-ahb-release test-lookahead

# ------------------------------------------------------------------------------
# Runs
# ------------------------------------------------------------------------------

# The AHB reset run at both grades, with the outcome of every sweep point
# counted by response and by when the transfer ended.
ahb-resets:
	@for period in $(BENCH_PERIODS); do \
		( $(call bench_run,$(BENCH_DIR)/ahb_resets_$$period,$(RTL_FILES),$(AHB_RESET_RUN) +period_ns=$$period) ) || exit 1; \
	done

# ------------------------------------------------------------------------------
# Bad cases
# ------------------------------------------------------------------------------

# A refused write that the slave replays once the core is ready, OKAY for a
# transfer that found the core not ready, and a write that the core drops in
# its first cycles after reset each fail at both grades.
test-ahb-resets:
	@for period in $(BENCH_PERIODS); do \
		( $(call bench_bad,ahb_error_replayed,$$period,CTRL (after rst_n|later): 0x004 reads 0x00000001. expected 0x00000002,$(AHB_RESET_RUN)) ) || exit 1; \
		( $(call bench_bad,ahb_okay_dropped,$$period,OKAY for a transfer that rst_n cut before the core could take it,$(AHB_RESET_RUN)) ) || exit 1; \
		( $(call bench_bad,ahb_write_dropped,$$period,CTRL (after rst_n|later): 0x004 reads 0x00000002. expected 0x00000001,$(AHB_RESET_RUN)) ) || exit 1; \
	done

# A transfer state that leaves reset with the synchronized hresetn answers
# OKAY with no effect on the first two HCLK edges after the release, so the
# resets run fails at both grades on the read at the second edge.
test-ahb-release:
	@for period in $(BENCH_PERIODS); do \
		( $(call bench_bad,ahb_release_late,$$period,read at HCLK edge 2 after hresetn answered OKAY with 0x00000000,$(RESET_RUN)) ) || exit 1; \
	done

# A look-ahead across the frame end in place of those at row ends, and no
# look-ahead after any tile of column 79, each fail the frame run. The first
# fails on whichever count the bench reaches first, the second on the number
# of look-aheads used.
test-lookahead:
	@( $(call bench_bad,lookahead_frame_end,12.5,CNT_CORNERS is [0-9]+. expected|read requests for|CNT_LOOKAHEAD_USED is [0-9]+. expected,$(FRAME_RUN)) )
	@( $(call bench_bad,lookahead_row_end,12.5,CNT_LOOKAHEAD_USED is [0-9]+. expected,$(FRAME_RUN)) )
