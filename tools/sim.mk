# Simulation checks with poppy: scan shift on a layout netlist, and the reset run of the testbench in four states.
# Included by the Makefile after tools.mk; BUILD and DESIGN come from the Makefile.

sim_default_goal := $(.DEFAULT_GOAL)

SIM_THREADS := 4
SIM_COMMON = --threads $(SIM_THREADS) --build-threads $(SIM_THREADS) --seed 1
# Testbench runs take the speed grade's core_clk period (GRADE_PERIOD_NS, from the Makefile)
BENCH_PERIOD = +period_ns=$(GRADE_PERIOD_NS)

# Kit cell models, read in place. dff.v repeats the DFFHQN modules of the sequential file.
CELL_MODEL_DIR = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS = $(filter-out %/dff.v,$(wildcard $(CELL_MODEL_DIR)/*.v))
MACRO_MODELS := rtl/models/fakeram7_64x256.sv rtl/models/fakeram7_256x32.sv

# Netlists run from X, with zero delay
SIM_GATE_OPTIONS = -nospecify --timescale 1ns/1ps

SCAN_SHIFT_DIR := $(BUILD)/scan_shift
SCAN_SHIFT_NETLIST ?= $(BUILD)/final/$(DESIGN).v
RESET_4STATE_DIR := $(BUILD)/reset_4state

.PHONY: scan-shift scan-shift-case reset-4state

# Shift (length + 32) bits through every chain; the chains are traced from the netlist
define scan_shift_run
python3 scripts/scan_shift.py prepare $(1) $(2) --models $(CELL_MODELS) --macros $(MACRO_MODELS) && \
	{ status=0; $(SIM_RUN) $(SIM_COMMON) $(SIM_GATE_OPTIONS) -f $(2)/files.f --top scan_shift_tb \
		> $(2)/shift.log 2>&1 || status=$$?; \
	python3 scripts/scan_shift.py judge $(2) $(2)/shift.log --status $$status; }
endef

scan-shift:
	@mkdir -p $(SCAN_SHIFT_DIR)
	$(call scan_shift_run,$(SCAN_SHIFT_NETLIST),$(SCAN_SHIFT_DIR))

# The check must fail on a netlist where one scan flop lost its scan enable, on that chain alone
scan-shift-case:
	@mkdir -p $(SCAN_SHIFT_DIR)/case
	python3 tests/cases/scan_enable_tied.py $(SCAN_SHIFT_NETLIST) $(SCAN_SHIFT_DIR)/case/faulty.v \
		> $(SCAN_SHIFT_DIR)/case/fault.txt
	@cat $(SCAN_SHIFT_DIR)/case/fault.txt
	@if ( $(call scan_shift_run,$(SCAN_SHIFT_DIR)/case/faulty.v,$(SCAN_SHIFT_DIR)/case) ) \
		> $(SCAN_SHIFT_DIR)/case/check.log 2>&1; then \
		cat $(SCAN_SHIFT_DIR)/case/check.log; echo "scan-shift-case: the broken chain passed"; exit 1; fi
	@cat $(SCAN_SHIFT_DIR)/case/check.log
	@chain=$$(sed -n 's/^chain \([0-9]*\)$$/\1/p' $(SCAN_SHIFT_DIR)/case/fault.txt); \
	failed=$$(grep -E '^chain [0-9]+: .*, FAIL' $(SCAN_SHIFT_DIR)/case/check.log | grep -oE '^chain [0-9]+' | tr '\n' ,); \
	if [ -z "$$chain" ] || [ "$$failed" != "chain $$chain," ]; then \
		echo "scan-shift-case: expected chain $$chain alone to fail, failed: $$failed"; exit 1; fi; \
	echo "scan-shift-case: chain $$chain failed alone, as it should"

# Control outputs known and 0 around the first reset, in four states, from the testbench's boot run
reset-4state:
	@mkdir -p $(RESET_4STATE_DIR)
	@status=0; $(SIM_RUN) $(SIM_COMMON) -f rtl/files.f -f rtl/models.f $(CELL_MODELS) \
		-f tb/bench.f --top $(DESIGN)_tb +test=boot $(BENCH_PERIOD) > $(RESET_4STATE_DIR)/boot.log 2>&1 || status=$$?; \
	grep -E '^(ERROR|SUMMARY|BENCH)' $(RESET_4STATE_DIR)/boot.log | head -40 || true; \
	verdict=$$(grep -oE '^BENCH (PASS|FAIL)' $(RESET_4STATE_DIR)/boot.log | tail -1 || true); \
	if [ $$status -ne 0 ] || [ "$$verdict" != "BENCH PASS" ]; then \
		echo "reset-4state: FAIL, exit $$status, $${verdict:-no verdict} in $(RESET_4STATE_DIR)/boot.log"; exit 1; fi; \
	echo "reset-4state: PASS"

# The regional enables against the specification's enable table, in every run of the testbench, RTL only.
# $(1): the clock control source, $(2): the folder. Each run must end in BENCH PASS with no gating message.
GATING_DIR := $(BUILD)/gating
GATING_TESTS := workload latency boot droop refit_opchange tlm_resets axi_core_reset core_reset_load \
	domain_resets collisions energy long_windows
define gating_run
mkdir -p $(2) && sed 's|^rtl/dpm_clock_ctrl.sv$$|$(1)|' rtl/files.f > $(2)/files.f && \
	failed=0; for test in $(GATING_TESTS); do \
		status=0; $(SIM_RUN) $(SIM_COMMON) -f $(2)/files.f -f rtl/models.f $(CELL_MODELS) -f tb/bench.f tb/dpm_gating_tb.sv \
			--top dpm_gating_tb +test=$$test $(BENCH_PERIOD) > $(2)/$$test.log 2>&1 || status=$$?; \
		if [ $$status -eq 0 ] && grep -q '^BENCH PASS' $(2)/$$test.log && ! grep -q 'gating:' $(2)/$$test.log; then \
			echo "gating $$test: PASS"; \
		else \
			echo "gating $$test: FAIL, exit $$status; $$(grep -m1 'gating:' $(2)/$$test.log || grep -m1 -E 'BENCH|rror' $(2)/$$test.log)"; \
			failed=$$((failed + 1)); fi; \
	done; \
	echo "gating table: $$failed of $(words $(GATING_TESTS)) runs failed"; [ $$failed -eq 0 ]
endef

.PHONY: gating-table gating-table-case
gating-table:
	@$(call gating_run,rtl/dpm_clock_ctrl.sv,$(GATING_DIR))

# The check must fail when the rg_refit enable is stuck on
gating-table-case:
	@mkdir -p $(GATING_DIR)/case
	python3 tests/cases/stuck_refit_enable.py rtl/dpm_clock_ctrl.sv $(GATING_DIR)/case/dpm_clock_ctrl.sv
	@if ( $(call gating_run,$(GATING_DIR)/case/dpm_clock_ctrl.sv,$(GATING_DIR)/case) ) \
		> $(GATING_DIR)/case/check.log 2>&1; then \
		cat $(GATING_DIR)/case/check.log; echo "gating-table-case: the stuck enable passed"; exit 1; fi
	@cat $(GATING_DIR)/case/check.log
	@if ! grep -q 'gating: rg_refit enable is 1' $(GATING_DIR)/case/*.log; then \
		echo "gating-table-case: the runs failed, but not on rg_refit"; exit 1; fi
	@echo "gating-table-case: refused as it should (rg_refit enable stuck on)"

# Every test of the testbench at several seeds, at the grade's period: SEEDS_4STATE in the four-state simulator
# and SEEDS_2STATE in a two-state build with the sign-off bench check's options. Seed 1 is the runs' default.
BENCH_TESTS := workload latency boot droop refit_opchange tlm_resets axi_core_reset core_reset_load \
	domain_resets collisions energy long_windows cfg_reset_window
SEEDS_4STATE ?= 1 2 3 4 5 6 7 8
SEEDS_2STATE ?= 1 2 3 4
SEED_JOBS ?= 8
BENCH_SEEDS_DIR := $(BUILD)/bench_seeds

.PHONY: bench-seeds
bench-seeds:
	CELL_MODELS="$(CELL_MODELS)" tools/bench_seeds.sh $(BENCH_SEEDS_DIR) $(GRADE) $(GRADE_PERIOD_NS) \
		"$(BENCH_TESTS)" "$(SEEDS_4STATE)" "$(SEEDS_2STATE)" $(SEED_JOBS)

# The seed runs must fail where the configuration registers take the cfg reset one cfg cycle late
# (tests/cases/cfg_regs_reset_late.patch), on a patched copy of the RTL and bench, at seed 2 in both simulators
BENCH_SEEDS_CASE_DIR := $(BENCH_SEEDS_DIR)_case

.PHONY: bench-seeds-case
bench-seeds-case:
	@rm -rf $(BENCH_SEEDS_CASE_DIR) && mkdir -p $(BENCH_SEEDS_CASE_DIR)/project
	@cp -r rtl tb tools tests $(BENCH_SEEDS_CASE_DIR)/project/
	@cd $(BENCH_SEEDS_CASE_DIR)/project && patch -s -p1 < tests/cases/cfg_regs_reset_late.patch
	@if ( cd $(BENCH_SEEDS_CASE_DIR)/project && CELL_MODELS="$(CELL_MODELS)" tools/bench_seeds.sh \
		$(abspath $(BENCH_SEEDS_CASE_DIR))/runs $(GRADE) $(GRADE_PERIOD_NS) "cfg_reset_window" "2" "2" 2 ) \
		> $(BENCH_SEEDS_CASE_DIR)/check.log 2>&1; then \
		cat $(BENCH_SEEDS_CASE_DIR)/check.log; echo "bench-seeds-case: the late cfg reset passed"; exit 1; fi
	@cat $(BENCH_SEEDS_CASE_DIR)/check.log
	@grep -q '^cfg_reset_window,2,$(GRADE),4state,FAIL' $(BENCH_SEEDS_CASE_DIR)/runs/table.csv && \
		grep -q '^cfg_reset_window,2,$(GRADE),2state,FAIL' $(BENCH_SEEDS_CASE_DIR)/runs/table.csv || \
		{ echo "bench-seeds-case: not both simulators failed"; exit 1; }
	@echo "bench-seeds-case: refused in both simulators as it should (configuration registers reset late)"

# The testbench at the other REFIT_LANES values, each on a copy of the top with that default: every test at seed 1
# in four states. The runs that tests/bench_lanes_misses.txt lists must fail, and all others pass.
BENCH_LANES ?= 32 64
BENCH_LANES_DIR := $(BUILD)/bench_lanes

.PHONY: bench-lanes
bench-lanes:
	CELL_MODELS="$(CELL_MODELS)" tools/bench_lanes.sh $(BENCH_LANES_DIR) $(GRADE) $(GRADE_PERIOD_NS) \
		"$(BENCH_LANES)" "$(BENCH_TESTS)" tests/bench_lanes_misses.txt $(SEED_JOBS)

# The 64-lane runs must fail where the second write-back bank's select takes its reset inverted
# (tests/cases/refit_bank_select_reset.patch), on a patched copy of the sources: each of workload, collisions and
# domain_resets, which pass at 64 lanes on the unchanged sources
BENCH_LANES_CASE_DIR := $(BENCH_LANES_DIR)_case
BENCH_LANES_CASE_TESTS := workload collisions domain_resets

.PHONY: bench-lanes-case
bench-lanes-case:
	@rm -rf $(BENCH_LANES_CASE_DIR) && mkdir -p $(BENCH_LANES_CASE_DIR)/project
	@cp -r rtl tb tools tests $(BENCH_LANES_CASE_DIR)/project/
	@cd $(BENCH_LANES_CASE_DIR)/project && patch -s -p1 < tests/cases/refit_bank_select_reset.patch
	@if ( cd $(BENCH_LANES_CASE_DIR)/project && CELL_MODELS="$(CELL_MODELS)" tools/bench_lanes.sh \
		$(abspath $(BENCH_LANES_CASE_DIR))/runs $(GRADE) $(GRADE_PERIOD_NS) "64" "$(BENCH_LANES_CASE_TESTS)" \
		tests/bench_lanes_misses.txt 3 ) > $(BENCH_LANES_CASE_DIR)/check.log 2>&1; then \
		cat $(BENCH_LANES_CASE_DIR)/check.log; echo "bench-lanes-case: the inverted reset passed"; exit 1; fi
	@cat $(BENCH_LANES_CASE_DIR)/check.log
	@for test in $(BENCH_LANES_CASE_TESTS); do \
		grep -q "^64,$$test,$(GRADE),FAIL," $(BENCH_LANES_CASE_DIR)/runs/table.csv || \
		{ echo "bench-lanes-case: $$test at 64 lanes did not fail"; exit 1; }; done
	@echo "bench-lanes-case: refused at 64 lanes in $(BENCH_LANES_CASE_TESTS) as it should (bank select reset inverted)"

# The Makefile keeps its own default goal
.DEFAULT_GOAL := $(sim_default_goal)
