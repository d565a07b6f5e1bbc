# Equivalence of the last layout netlist to the RTL, with eqcheck. Included by the Makefile after tools.mk;
# BUILD, DESIGN, STAMPS and RTL_SOURCES come from the Makefile and are read only when a rule runs.

EQUIV_SCRIPT := tools/equiv.sh
EQUIV_DIR := $(BUILD)/equiv
EQUIV_BUDGET_S := 600
EQUIV_ENV = DESIGN=$(DESIGN) SYNTH=$(SYNTH) EQUIV=$(EQUIV) THREADS=$(THREADS) EQUIV_BUDGET_S=$(EQUIV_BUDGET_S)
EQUIV_NETLIST = $(BUILD)/detail_place/$(DESIGN).v
EQUIV_STAGES = $(BUILD)/synth/stages

.PHONY: equiv equiv-case

# A netlist synthesized from older RTL will not prove; say so before the proof fails
equiv:
	@if [ ! -f $(STAMPS)/synth.sum ]; then \
		echo "equiv: warning: no record of the RTL that $(BUILD)/synth was built from"; \
	elif ! changed=$$(grep -E '^[0-9a-f]{64}  rtl/' $(STAMPS)/synth.sum | sha256sum --quiet --check - 2>&1); then \
		echo "equiv: warning: changed since $(BUILD)/synth was built:" $$(echo "$$changed" | sed -n 's/: FAILED.*//p'); \
	fi
	$(EQUIV_ENV) $(EQUIV_SCRIPT) $(EQUIV_NETLIST) $(EQUIV_STAGES) $(EQUIV_DIR)/layout $(RTL_SOURCES)

# The check must refuse a netlist with one inverted gate in the droop logic: exit 1 and a difference at stretch_req
equiv-case:
	@mkdir -p $(EQUIV_DIR)/case
	python3 tests/cases/invert_droop_gate.py $(EQUIV_NETLIST) $(EQUIV_DIR)/case/faulty.v
	@status=0; $(EQUIV_ENV) $(EQUIV_SCRIPT) $(EQUIV_DIR)/case/faulty.v $(EQUIV_STAGES) $(EQUIV_DIR)/case \
		$(RTL_SOURCES) || status=$$?; \
	if [ $$status -ne 1 ] || ! grep -Eq '"verdict": *"NOT-EQUIVALENT"' $(EQUIV_DIR)/case/report.json \
		|| ! grep -Eq '"golden": *"stretch_req\[' $(EQUIV_DIR)/case/report.json; then \
		echo "equiv-case: expected exit 1 with a difference at stretch_req, got exit $$status"; exit 1; fi
	@echo "equiv-case: the inverted droop gate was found, as it should be"
