# ponoka_dpm build. The tools and their options are named in tools/tools.mk.

# Speed grade: 1 (core_clk 1.0625 GHz, the default) or 2 (1.1875 GHz, make GRADE=2 ...). Each grade has its
# own build folder and sign-off configuration; constraints/speed_grade.sdc gives its periods.
GRADE ?= 1
ifeq ($(GRADE),1)
BUILD := build/flow
SIGNOFF_NAME := ponoka_dpm
GRADE_PERIOD_NS := 0.9412
GRADE_SDC :=
else ifeq ($(GRADE),2)
BUILD := build/flow_g2
SIGNOFF_NAME := ponoka_dpm_g2
GRADE_PERIOD_NS := 0.8421
GRADE_SDC := constraints/grade2.sdc
else
$(error GRADE is 1 or 2, not '$(GRADE)')
endif
# Placement variant (flow/settings.tcl): the release placement, or another in a build folder of its own
PLACEMENT ?= release
GRADE_BUILD := $(BUILD)
ifneq ($(PLACEMENT),release)
BUILD := $(BUILD)_$(PLACEMENT)
endif
export PLACEMENT_VARIANT := $(PLACEMENT)
# Scripts that read the modes' constraints take the grade from the environment
export SPEED_GRADE := $(GRADE)
# The functional constraints as a list of files, as synthesis and sign-off read them
FUNC_SDC := $(GRADE_SDC) constraints/func.sdc
SDC_INPUTS := constraints/speed_grade.sdc constraints/grade2.sdc constraints/func.sdc constraints/shift.sdc

include tools/tools.mk
include tools/sim.mk
include tools/equiv.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:

DESIGN := ponoka_dpm
STAMPS := $(BUILD)/stamps
RTL_LIST ?= rtl/files.f
OPENROAD ?= openroad

# Sources named by the file list, with the headers beside it
RTL_SOURCES := $(shell test -f $(RTL_LIST) && sed -e 's://.*$$::' -e 's:\#.*$$::' -e '/^\s*+/d' $(RTL_LIST) | \
	while read file; do if [ -z "$$file" ]; then continue; elif [ -e "$$file" ]; then echo "$$file"; \
	else echo "$(dir $(RTL_LIST))$$file"; fi; done)
RTL_HEADERS := $(wildcard $(dir $(RTL_LIST))*.svh $(dir $(RTL_LIST))*.vh)

# A stamp holds the hashes of a stage's inputs and its command, and is rewritten only when they change,
# so a stage runs again when the content of an input changes, not its date
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(sort $(1)); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(basename $(@F)) changed"; fi
endef

.PHONY: synth floorplan place detail ci-flow check-floorplan check-floorplan-case clean-flow FORCE

synth: $(BUILD)/synth/$(DESIGN).v
floorplan: $(BUILD)/pdn/$(DESIGN).odb
place: $(BUILD)/place/$(DESIGN).odb
detail: $(BUILD)/detail_place/$(DESIGN).odb

# Synthesis
$(STAMPS)/synth.sum: FORCE
	$(call content_stamp,$(RTL_LIST) $(RTL_SOURCES) $(RTL_HEADERS) $(SDC_INPUTS) flow/settings.tcl $(TOOL_FILES),$(SYNTH_RUN) $(THREADS) grade $(GRADE))

$(BUILD)/synth/$(DESIGN).v: $(STAMPS)/synth.sum
	@test -f $(RTL_LIST) || { echo "no file list $(RTL_LIST)"; exit 1; }
	@mkdir -p $(@D)
	$(SYNTH_RUN) $(@D) $(RTL_LIST) '$(FUNC_SDC)' $(THREADS) 2>&1 | tee $(@D)/synth.log

# Layout stages, each from the database of the one before
LAYOUT_INPUTS := flow/common.tcl flow/settings.tcl flow/clock_settings.tcl $(SDC_INPUTS) $(TOOL_FILES)

define layout_stage
$(STAMPS)/$(1).sum: $(2) FORCE
	$$(call content_stamp,flow/$(1).tcl $(LAYOUT_INPUTS) $(2),$$(PNR_RUN) grade $(GRADE))

$(BUILD)/$(1)/$(DESIGN).odb: $(STAMPS)/$(1).sum
	@mkdir -p $$(@D)
	FLOW_BUILD=$(BUILD) FLOW_STAGE=$(1) $$(PNR_RUN) flow/$(1).tcl 2>&1 | tee $$(@D)/$(1).log
endef

$(eval $(call layout_stage,floorplan,$(BUILD)/synth/$(DESIGN).v))
$(eval $(call layout_stage,pdn,$(BUILD)/floorplan/$(DESIGN).odb))
$(eval $(call layout_stage,scan_insert,$(BUILD)/pdn/$(DESIGN).odb))
$(eval $(call layout_stage,place,$(BUILD)/scan_insert/$(DESIGN).odb))
$(eval $(call layout_stage,scan_stitch,$(BUILD)/place/$(DESIGN).odb))
$(eval $(call layout_stage,detail_place,$(BUILD)/scan_stitch/$(DESIGN).odb))

# CI: global placement, scan stitching and legalization, then the floorplan and scan check. The stages stop on
# an unconstrained endpoint, a constraint that matches nothing, an illegal macro or an unconnected supply pin.
ci-flow: check-floorplan

# Floorplan and scan targets on the legal placement
CHECK_INPUTS = CHECK_FLOORPLAN_DEF=$(BUILD)/floorplan/$(DESIGN).def CHECK_PLACED_DEF=$(BUILD)/detail_place/$(DESIGN).def

check-floorplan: $(BUILD)/detail_place/$(DESIGN).odb
	$(CHECK_INPUTS) $(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl 2>&1 | tee $(BUILD)/check_floorplan.log

# The check must refuse a macro turned by 90 degrees
check-floorplan-case:
	@mkdir -p $(BUILD)
	@if CHECK_FLOORPLAN_DEF=tests/cases/macro_r90.def CHECK_PLACED_DEF=tests/cases/macro_r90.def \
		$(OPENROAD) -no_splash -exit scripts/check_floorplan.tcl > $(BUILD)/check_floorplan_case.log 2>&1; then \
		echo "check_floorplan passed a macro turned R90"; exit 1; fi
	@grep -q "orientation R90" $(BUILD)/check_floorplan_case.log || { cat $(BUILD)/check_floorplan_case.log; exit 1; }
	@echo "check_floorplan refused tests/cases/macro_r90.def as it should"

# CI: function and mutants, the flow with its floorplan and scan check, equivalence and the early sign-off.
# Every step runs, and the target fails if any of them failed.
.PHONY: ci
ci:
	DESIGN=$(DESIGN) MAKE="$(MAKE)" scripts/ci.sh

clean-flow:
	rm -rf $(BUILD)
include flow/backend.mk

# Supply feed points for the IR-drop check, on a bump grid over the routed block's M8 straps
signoff/power_sources.toml: $(FINAL)/$(DESIGN).def scripts/power_sources.py
	python3 scripts/power_sources.py $< $@

# Sign-off: every level from the sources to GDS and views, the sign-off command and the project's own checks.
# Every step runs; the target fails if any failed.
.PHONY: signoff
signoff:
	GRADE=$(GRADE) BUILD=$(BUILD) DESIGN=$(DESIGN) SIGNOFF_NAME=$(SIGNOFF_NAME) MAKE="$(MAKE)" \
		SIGNOFF_ARGS="$(SIGNOFF_ARGS)" scripts/signoff.sh

# Closure reports: hold buffers by class, worst paths
include flow/closure.mk

# Release 1.5: the stretch hold, a functional ECO on the routed block
include flow/stretch_hold.mk
