# Layout after detailed placement: clock trees, routing, the ECO round, the finished block, its views
# and the project's own checks on it. Included at the end of the top Makefile, whose stamps it uses.

KLAYOUT ?= klayout
FINAL := $(BUILD)/final
BACKEND_INPUTS := flow/backend_common.tcl flow/clock_settings.tcl flow/clock_network.tcl $(LAYOUT_INPUTS)
VIEW_NAMES := func_ss func_ff shift_ss shift_ff
VIEW_FILES := $(FINAL)/$(DESIGN).lef $(foreach view,$(VIEW_NAMES),$(FINAL)/$(DESIGN)_$(view).lib)

.PHONY: cts route eco final views clock-report-cts clock-report check-enables check-slvt backend-checks \
	check-clock-case check-enables-case check-slvt-case backend-cases

cts: $(BUILD)/cts/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
eco: $(BUILD)/eco/$(DESIGN).odb
final: $(FINAL)/$(DESIGN).gds $(FINAL)/$(DESIGN).png
views: $(VIEW_FILES)

# Clock trees, routing and the ECO round, each from the database of the one before
define backend_stage
$(STAMPS)/$(1).sum: $(2) FORCE
	$$(call content_stamp,flow/$(1).tcl $(BACKEND_INPUTS) $(2),$$(PNR_RUN))

$(BUILD)/$(1)/$(DESIGN).odb: $(STAMPS)/$(1).sum
	@mkdir -p $$(@D)
	FLOW_BUILD=$(BUILD) FLOW_STAGE=$(1) $$(PNR_RUN) flow/$(1).tcl 2>&1 | tee $$(@D)/$(1).log
endef

$(eval $(call backend_stage,cts,$(BUILD)/detail_place/$(DESIGN).odb))
$(eval $(call backend_stage,route,$(BUILD)/cts/$(DESIGN).odb))
$(eval $(call backend_stage,eco,$(BUILD)/route/$(DESIGN).odb))

# Final reports, DEF, netlist and parasitics
FINAL_FILES := $(FINAL)/$(DESIGN).odb $(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).v \
	$(FINAL)/$(DESIGN).ss.spef $(FINAL)/$(DESIGN).ff.spef $(FINAL)/stream_inputs.txt

$(STAMPS)/final.sum: $(BUILD)/eco/$(DESIGN).odb FORCE
	$(call content_stamp,flow/finish.tcl $(BACKEND_INPUTS) $(BUILD)/eco/$(DESIGN).odb,$(PNR_RUN))

$(FINAL_FILES) &: $(STAMPS)/final.sum
	@mkdir -p $(FINAL)
	FLOW_BUILD=$(BUILD) FLOW_STAGE=final $(PNR_RUN) flow/finish.tcl 2>&1 | tee $(FINAL)/finish.log

# GDS: the DEF streamed by KLayout with the cells' layouts
$(STAMPS)/gds.sum: $(FINAL)/$(DESIGN).def FORCE
	$(call content_stamp,flow/merge_gds.py $(FINAL)/$(DESIGN).def $(FINAL)/stream_inputs.txt,$(KLAYOUT))

$(FINAL)/$(DESIGN).gds: $(STAMPS)/gds.sum
	$(KLAYOUT) -zz -r flow/merge_gds.py -rd stream_inputs=$(FINAL)/stream_inputs.txt 2>&1 | tee $(FINAL)/merge_gds.log

# Layout picture, drawn by OpenROAD
$(STAMPS)/picture.sum: $(FINAL)/$(DESIGN).def FORCE
	$(call content_stamp,flow/picture.tcl flow/settings.tcl $(FINAL)/$(DESIGN).def,$(OPENROAD))

$(FINAL)/$(DESIGN).png: $(STAMPS)/picture.sum
	PICTURE_DEF=$(FINAL)/$(DESIGN).def PICTURE_PNG=$@ QT_QPA_PLATFORM=offscreen \
		$(OPENROAD) -no_splash -exit flow/picture.tcl 2>&1 | tee $(FINAL)/picture.log

# Views, each in a session of its own with one corner loaded
.PRECIOUS: $(STAMPS)/view_%.sum

$(STAMPS)/view_%.sum: $(FINAL)/$(DESIGN).odb FORCE
	$(call content_stamp,flow/views.tcl $(BACKEND_INPUTS) $(FINAL)/$(DESIGN).odb $(FINAL)/$(DESIGN).ss.spef $(FINAL)/$(DESIGN).ff.spef,$(PNR_RUN) $*)

$(FINAL)/$(DESIGN).lef: $(STAMPS)/view_lef.sum
	VIEW_MODE=lef FLOW_BUILD=$(BUILD) FLOW_STAGE=final $(PNR_RUN) flow/views.tcl 2>&1 | tee $(FINAL)/view_lef.log

$(FINAL)/$(DESIGN)_%.lib: $(STAMPS)/view_%.sum
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) FLOW_BUILD=$(BUILD) FLOW_STAGE=final \
		$(PNR_RUN) flow/views.tcl 2>&1 | tee $(FINAL)/view_$*.log

# Own checks on the layout: clock structure, regional enables, SLVT share
TIMING_INPUTS = DESIGN_SDC=constraints/func.sdc

clock-report-cts: $(BUILD)/cts/$(DESIGN).odb
	DESIGN_DEF=$(BUILD)/cts/$(DESIGN).def DESIGN_PARASITICS=placement CLOCK_REPORT=$(BUILD)/cts/clock.rpt \
		$(TIMING_INPUTS) $(OPENROAD) -no_splash -exit scripts/clock_report.tcl 2>&1 | tee $(BUILD)/cts/clock_report.log

clock-report: $(FINAL_FILES)
	DESIGN_DEF=$(FINAL)/$(DESIGN).def DESIGN_SPEF='$(FINAL)/$(DESIGN).{corner}.spef' CLOCK_REPORT=$(FINAL)/clock.rpt \
		$(TIMING_INPUTS) $(OPENROAD) -no_splash -exit scripts/clock_report.tcl 2>&1 | tee $(FINAL)/clock_report.log

check-enables: $(FINAL_FILES)
	DESIGN_DEF=$(FINAL)/$(DESIGN).def DESIGN_SPEF='$(FINAL)/$(DESIGN).{corner}.spef' \
		$(TIMING_INPUTS) $(OPENROAD) -no_splash -exit scripts/check_enables.tcl 2>&1 | tee $(FINAL)/check_enables.log

check-slvt: $(FINAL_FILES)
	DESIGN_DEF=$(FINAL)/$(DESIGN).def $(OPENROAD) -no_splash -exit scripts/slvt_share.tcl 2>&1 | tee $(FINAL)/slvt_share.log

backend-checks: clock-report check-enables check-slvt

# Each check must refuse its failing case in tests/cases
CASES := $(FINAL)/cases

# expect_failure: log name, what the log must say, command
define expect_failure
	@mkdir -p $(CASES)
	@if $(3) > $(CASES)/$(1).log 2>&1; then echo "$(1): the check passed its failing case"; exit 1; fi
	@grep -q "$(2)" $(CASES)/$(1).log || { cat $(CASES)/$(1).log; echo "$(1): no '$(2)' in the log"; exit 1; }
	@echo "$(1): refused as it should ($(2))"
endef

check-clock-case:
	$(call expect_failure,clock_gates,7 regional gates,DESIGN_NETLIST=tests/cases/clock_gates.v DESIGN_TOP=clock_gates \
		DESIGN_SDC=tests/cases/clock_gates.sdc DESIGN_PARASITICS=none CHECK_CORNERS=SS \
		$(OPENROAD) -no_splash -exit scripts/clock_report.tcl)

check-enables-case:
	$(call expect_failure,enable_paths,an exception,DESIGN_NETLIST=tests/cases/enable_paths.v DESIGN_TOP=enable_paths \
		DESIGN_SDC=tests/cases/enable_paths.sdc DESIGN_PARASITICS=none CHECK_CORNERS=SS \
		$(OPENROAD) -no_splash -exit scripts/check_enables.tcl)

check-slvt-case:
	$(call expect_failure,slvt_cells,SLVT share: MISS,DESIGN_DEF=tests/cases/slvt_cells.def \
		$(OPENROAD) -no_splash -exit scripts/slvt_share.tcl)

backend-cases: check-clock-case check-enables-case check-slvt-case
