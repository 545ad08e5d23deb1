# ------------------------------------------------------------------------------
# port_gates.mk : SRAM port clock gate check on the RTL
# ------------------------------------------------------------------------------

PORT_GATE_DIR       := $(abspath $(BUILD))/port_gates
PORT_GATE_CHECK     := tb/gcv_port_gate_check.sv
PORT_GATE_RTL        = $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
PORT_GATE_BENCH      = $(shell python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["files"])')
PORT_GATE_TIMESCALE  = $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["timescale"])')

# u_win_bank0 to 3, u_tile_buf, u_corner_mem0 and 1
PORT_GATE_WRAPPERS  := 7

# Runs as TEST:SEED:PERIOD
PORT_GATE_TESTS     := basic:1 faults:2 unchecked:3 workload:4 latency:5 scatter:6 drops:7 \
                       model_write:8 frame:9 resets:10 ahb_resets:11 slots:12
PORT_GATE_RUNS      := $(addsuffix :12.5,$(PORT_GATE_TESTS)) $(addsuffix :10,$(PORT_GATE_TESTS))

# $(call port_gate_run,FOLDER,RTL,TEST:SEED:PERIOD) runs the testbench on the
# files RTL with the checker bound to every wrapper, and counts a failed run
# in the shell variable failed.
port_gate_run = set -- $(subst :, ,$(3)); log=$(1)/$$1_$$2_$$3.log; \
	$(call GATE_SIM,gcv_tb,$(call SIM_TIMESCALE,$(PORT_GATE_TIMESCALE)) $(2) $(PORT_GATE_BENCH) $(SRAM_MODELS) $(PORT_GATE_CHECK)) \
		+test=$$1 +seed=$$2 +period_ns=$$3 > $$log 2>&1; status=$$?; \
	violations=$$(grep -c 'PORT GATE ' $$log); \
	wrappers=$$(grep -cE '^GATED EDGES .*: [1-9][0-9]* edges checked' $$log); \
	if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $$log && [ $$violations -eq 0 ] && [ $$wrappers -eq $(PORT_GATE_WRAPPERS) ]; then \
		echo "pass $$1 seed $$2 at $$3 ns: $$wrappers wrappers, $$(grep -m 1 '^GATED EDGES' $$log | sed 's/.*: \([0-9]*\) edges.*/\1/') edges each"; \
	else \
		failed=$$((failed + 1)); \
		echo "FAIL $$1 seed $$2 at $$3 ns: simulator exit $$status, $$violations violations, $$wrappers of $(PORT_GATE_WRAPPERS) wrappers checked, log $$log"; \
		grep -m 3 'PORT GATE ' $$log; grep -m 1 '^BENCH FAIL' $$log; \
	fi;

# $(call port_gate_runs,FOLDER,RTL,RUNS) makes every run of RUNS and passes
# only when all of them pass.
port_gate_runs = rm -rf $(1) && mkdir -p $(1) && failed=0; \
	$(foreach run,$(3),$(call port_gate_run,$(1),$(2),$(run))) \
	if [ $$failed -eq 0 ]; then echo "PORT GATES PASSED: $(words $(3)) runs, logs in $(1)"; exit 0; fi; \
	echo "PORT GATES FAILED: $$failed of $(words $(3)) runs, logs in $(1)"; exit 1

# $(call port_gate_copy,FOLDER,FILE,EDIT) copies the RTL to FOLDER/rtl with
# rtl/FILE changed by the sed script EDIT.
port_gate_copy = rm -rf $(1) && mkdir -p $(1) && cp -r rtl $(1)/rtl && \
	sed -f $(3) rtl/$(2) > $(1)/rtl/$(2) && \
	{ ! cmp -s rtl/$(2) $(1)/rtl/$(2) || { echo "$(3) changes nothing in rtl/$(2)"; exit 1; }; }

# $(call port_gate_bad,FOLDER,RUNS,FINDING,WHAT) passes only when the runs on
# FOLDER/rtl fail and every violation reported matches FINDING.
port_gate_bad = if ( $(call port_gate_runs,$(1)/runs,$(addprefix $(1)/,$(PORT_GATE_RTL)),$(2)) ) > $(1)/runs.log 2>&1; then \
		cat $(1)/runs.log; echo "port gate check passed $(4)"; exit 1; \
	fi; \
	grep -h 'PORT GATE ' $(1)/runs/*.log > $(1)/violations.txt; \
	if [ -s $(1)/violations.txt ] && ! grep -vE 'PORT GATE ($(3))' $(1)/violations.txt > /dev/null; then \
		head -3 $(1)/violations.txt; \
		echo "port gate check failed $(4) with $$(wc -l < $(1)/violations.txt) violations, as it should"; \
	else \
		cat $(1)/runs.log; grep -vE 'PORT GATE ($(3))' $(1)/violations.txt | head -3; \
		echo "port gate check stopped on $(4) without the expected violations"; exit 1; \
	fi

.PHONY: port-gates test-port-gates

port-gates:
	@$(call port_gate_runs,$(PORT_GATE_DIR)/rtl,$(PORT_GATE_RTL),$(PORT_GATE_RUNS))

# A tile buffer whose port 0 gate is held open must pass the edges that the
# rule closes, and a corner memory without the closing edge on port 1 must
# miss the edge after each read. The port 0 gates of the 512-word memories,
# once they ignore the test enable, must miss the edges of test mode in the
# reset run. The testbench itself passes all three.
test-port-gates:
	@$(call port_gate_copy,$(PORT_GATE_DIR)/open_bad,gcv_sram_512x32.v,tests/cases/port_gate_open_bad.sed)
	@$(call port_gate_bad,$(PORT_GATE_DIR)/open_bad,workload:4:12.5,gcv_tb\.dut\.u_tile_buf\.u_port_gate_check\.p0_gate: port 0 clock rose 1 times at the clk edge of [0-9.]+ ns$(comma) 0 by the rule,a tile buffer port 0 gate held open)
	@$(call port_gate_copy,$(PORT_GATE_DIR)/close_bad,gcv_sram_256x32.v,tests/cases/port_gate_close_bad.sed)
	@$(call port_gate_bad,$(PORT_GATE_DIR)/close_bad,workload:4:12.5,gcv_tb\.dut\.u_corner_mem[01]\.u_port_gate_check\.p1_gate: port 1 clock rose 0 times at the clk edge of [0-9.]+ ns$(comma) 1 by the rule,corner memory port 1 gates without the closing edge)
	@$(call port_gate_copy,$(PORT_GATE_DIR)/scan_bad,gcv_sram_512x32.v,tests/cases/port_gate_scan_bad.sed)
	@$(call port_gate_bad,$(PORT_GATE_DIR)/scan_bad,resets:10:12.5,gcv_tb\.dut\.u_(win_bank[0-3]|tile_buf)\.u_port_gate_check\.p0_gate: port 0 clock rose 0 times at the clk edge of [0-9.]+ ns$(comma) 1 by the rule \(select 0$(comma) previous select [01]$(comma) test enable 1\),port 0 gates of the 512-word memories that ignore the test enable)
