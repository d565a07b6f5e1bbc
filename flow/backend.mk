# Layout after detailed placement: clock trees, routing, the ECO round, the finished block, its views
# and the project's own checks on it. Included at the end of the top Makefile, whose stamps it uses.

KLAYOUT ?= klayout
FINAL := $(BUILD)/final
BACKEND_INPUTS := flow/backend_common.tcl flow/clock_settings.tcl flow/clock_network.tcl flow/clock_edit.tcl \
	$(LAYOUT_INPUTS)
# Sign-off times and extracts at three corners, and the views follow it
VIEW_CORNERS := ss tt ff
VIEW_NAMES := $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(mode)_$(corner)))
VIEW_FILES := $(FINAL)/$(DESIGN).lef $(foreach view,$(VIEW_NAMES),$(FINAL)/$(DESIGN)_$(view).lib)
SPEF_FILES := $(foreach corner,$(VIEW_CORNERS),$(FINAL)/$(DESIGN).$(corner).spef)

.PHONY: cts route clock-trim eco final views clock-report-cts clock-report check-enables check-slvt backend-checks \
	check-clock-case check-enables-case check-slvt-case backend-cases handoff handoff-sdc handoff-cases

cts: $(BUILD)/cts/$(DESIGN).odb
route: $(BUILD)/route/$(DESIGN).odb
clock-trim: $(BUILD)/clock_trim/$(DESIGN).odb
eco: $(BUILD)/eco/$(DESIGN).odb
final: $(FINAL)/$(DESIGN).gds $(FINAL)/$(DESIGN).png
views: $(VIEW_FILES)

# Clock trees, routing, the routed clock trim and the ECO round, each from the database of the one before
define backend_stage
$(STAMPS)/$(1).sum: $(2) FORCE
	$$(call content_stamp,flow/$(1).tcl $(BACKEND_INPUTS) $(2),$$(PNR_RUN) grade $(GRADE))

$(BUILD)/$(1)/$(DESIGN).odb: $(STAMPS)/$(1).sum
	@mkdir -p $$(@D)
	FLOW_BUILD=$(BUILD) FLOW_STAGE=$(1) $$(PNR_RUN) flow/$(1).tcl 2>&1 | tee $$(@D)/$(1).log
endef

$(eval $(call backend_stage,cts,$(BUILD)/detail_place/$(DESIGN).odb))
$(eval $(call backend_stage,route,$(BUILD)/cts/$(DESIGN).odb))
$(eval $(call backend_stage,clock_trim,$(BUILD)/route/$(DESIGN).odb))
$(eval $(call backend_stage,eco,$(BUILD)/clock_trim/$(DESIGN).odb))

# Final reports, DEF, netlist and parasitics
FINAL_FILES := $(FINAL)/$(DESIGN).odb $(FINAL)/$(DESIGN).def $(FINAL)/$(DESIGN).v $(FINAL)/$(DESIGN).pg.v \
	$(SPEF_FILES) $(FINAL)/stream_inputs.txt

$(STAMPS)/final.sum: $(BUILD)/eco/$(DESIGN).odb FORCE
	$(call content_stamp,flow/finish.tcl $(BACKEND_INPUTS) $(BUILD)/eco/$(DESIGN).odb,$(PNR_RUN) grade $(GRADE))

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

# Clock tree picture, drawn by KLayout, of the finished block or of the stage that CLOCK_PICTURE_STAGE names
CLOCK_PICTURE_STAGE ?= final
CLOCK_PICTURE_LEFS = $(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/fakeram7_*.lef)

.PHONY: clock-picture clock-picture-cts
.PRECIOUS: $(STAMPS)/clock_picture_%.sum

clock-picture: $(BUILD)/$(CLOCK_PICTURE_STAGE)/$(DESIGN)_clock.png
clock-picture-cts: $(BUILD)/cts/$(DESIGN)_clock.png

$(BUILD)/cts/$(DESIGN).def: $(BUILD)/cts/$(DESIGN).odb

$(STAMPS)/clock_picture_%.sum: $(BUILD)/%/$(DESIGN).def FORCE
	$(call content_stamp,flow/clock_picture.py $<,$(KLAYOUT))

$(BUILD)/%/$(DESIGN)_clock.png: $(STAMPS)/clock_picture_%.sum
	$(KLAYOUT) -zz -r flow/clock_picture.py -rd def_file=$(@D)/$(DESIGN).def -rd png_file=$@ \
		-rd lef_files='$(CLOCK_PICTURE_LEFS)' 2>&1 | tee $(@D)/clock_picture.log

# Views, each in a session of its own with one corner loaded
.PRECIOUS: $(STAMPS)/view_%.sum

$(STAMPS)/view_%.sum: $(FINAL)/$(DESIGN).odb FORCE
	$(call content_stamp,flow/views.tcl $(BACKEND_INPUTS) $(FINAL)/$(DESIGN).odb $(SPEF_FILES),$(PNR_RUN) $* grade $(GRADE))

$(FINAL)/$(DESIGN).lef: $(STAMPS)/view_lef.sum
	VIEW_MODE=lef FLOW_BUILD=$(BUILD) FLOW_STAGE=final $(PNR_RUN) flow/views.tcl 2>&1 | tee $(FINAL)/view_lef.log

$(FINAL)/$(DESIGN)_%.lib: $(STAMPS)/view_%.sum
	VIEW_MODE=$(word 1,$(subst _, ,$*)) VIEW_CORNER=$(word 2,$(subst _, ,$*)) FLOW_BUILD=$(BUILD) FLOW_STAGE=final \
		$(PNR_RUN) flow/views.tcl 2>&1 | tee $(FINAL)/view_$*.log

# Own checks on the layout: clock structure, regional enables, SLVT share
TIMING_INPUTS = DESIGN_SDC=constraints/func.sdc

CLOCK_INPUTS = $(TIMING_INPUTS) DESIGN_SHIFT_SDC=constraints/shift.sdc

clock-report-cts: $(BUILD)/cts/$(DESIGN).odb
	DESIGN_DEF=$(BUILD)/cts/$(DESIGN).def DESIGN_PARASITICS=placement CLOCK_REPORT=$(BUILD)/cts/clock.rpt \
		$(CLOCK_INPUTS) $(OPENROAD) -no_splash -exit scripts/clock_report.tcl 2>&1 | tee $(BUILD)/cts/clock_report.log

# The clock procedure on the release placement and on two others made by the changes that an ECO or a
# derivative brings (flow/settings.tcl), each built in its own folder; the tree stage's report may fail
# where the tree-stage estimate does, and the table gives its verdict
PLACEMENT_NAMES := release spares dense
PLACEMENT_CHANGE_release := the release placement
PLACEMENT_CHANGE_spares := ECO spare gates, four a site, fixed on a 20 um grid before global placement
PLACEMENT_CHANGE_dense := target density 0.64 in place of 0.60, a derivative that packs the same netlist tighter
placement_folder = $(GRADE_BUILD)$(if $(filter release,$(1)),,_$(1))
CLOCK_PLACEMENTS := $(GRADE_BUILD)/clock_placements.rst

.PHONY: clock-placements clock-placements-case
clock-placements:
	for placement in $(PLACEMENT_NAMES); do \
		$(MAKE) GRADE=$(GRADE) PLACEMENT=$$placement clock-report; \
		$(MAKE) GRADE=$(GRADE) PLACEMENT=$$placement clock-power; \
		$(MAKE) GRADE=$(GRADE) PLACEMENT=$$placement clock-report-cts || true; done
	python3 scripts/clock_placements.py $(CLOCK_PLACEMENTS) \
		$(foreach name,$(PLACEMENT_NAMES),'$(name):$(call placement_folder,$(name)):$(PLACEMENT_CHANGE_$(name))')

# The bars must refuse the placements when the spread bar stands 1 ps below the spread that the table gives
clock-placements-case:
	@spread=$$(sed -nE 's/^routed: insertion at SS .* spread ([0-9.]+) ps .*/\1/p' $(CLOCK_PLACEMENTS)); \
	if [ -z "$$spread" ]; then echo "clock-placements-case: no routed spread in $(CLOCK_PLACEMENTS)"; exit 1; fi; \
	bar=$$(python3 -c "print(round($$spread - 1.0, 1))"); mkdir -p $(CASES); \
	if CLOCK_PLACEMENT_SPREAD=$$bar python3 scripts/clock_placements.py $(CASES)/clock_placements.rst \
		$(foreach name,$(PLACEMENT_NAMES),'$(name):$(call placement_folder,$(name)):$(PLACEMENT_CHANGE_$(name))') \
		> $(CASES)/clock_placements.log 2>&1; then \
		cat $(CASES)/clock_placements.log; echo "clock-placements-case: a spread bar of $$bar ps passed"; exit 1; fi; \
	grep -q "routed spread $$spread ps over" $(CASES)/clock_placements.log || \
		{ cat $(CASES)/clock_placements.log; echo "clock-placements-case: no failure on the spread"; exit 1; }; \
	echo "clock-placements-case: refused as it should, the spread bar at $$bar ps below the spread $$spread ps"

# The report goes to CLOCK_REPORT, by default beside the final database, where the hand-off takes it
CLOCK_REPORT ?= $(FINAL)/clock.rpt

clock-report: $(FINAL_FILES)
	@mkdir -p $(dir $(CLOCK_REPORT))
	DESIGN_DEF=$(FINAL)/$(DESIGN).def DESIGN_SPEF='$(FINAL)/$(DESIGN).{corner}.spef' CLOCK_REPORT=$(CLOCK_REPORT) \
		$(CLOCK_INPUTS) $(OPENROAD) -no_splash -exit scripts/clock_report.tcl 2>&1 | tee $(dir $(CLOCK_REPORT))clock_report.log

check-enables: $(FINAL_FILES)
	DESIGN_DEF=$(FINAL)/$(DESIGN).def DESIGN_SPEF='$(FINAL)/$(DESIGN).{corner}.spef' \
		$(TIMING_INPUTS) $(OPENROAD) -no_splash -exit scripts/check_enables.tcl 2>&1 | tee $(FINAL)/check_enables.log

check-slvt: $(FINAL_FILES)
	DESIGN_DEF=$(FINAL)/$(DESIGN).def $(OPENROAD) -no_splash -exit scripts/slvt_share.tcl 2>&1 | tee $(FINAL)/slvt_share.log

# Power at TT and the clock network's part of it, a report with no bar
.PHONY: clock-power
clock-power: $(FINAL_FILES)
	DESIGN_DEF=$(FINAL)/$(DESIGN).def DESIGN_SPEF='$(FINAL)/$(DESIGN).{corner}.spef' \
		$(TIMING_INPUTS) $(OPENROAD) -no_splash -exit scripts/clock_power.tcl 2>&1 | tee $(FINAL)/clock_power.log

# The same split on the tree stage's layout with placement parasitics: the plan's estimate of each level, with
# every gate open, that the specification's power budget gives beside the routed figures
.PHONY: clock-power-cts
clock-power-cts: $(BUILD)/cts/$(DESIGN).def
	DESIGN_DEF=$< DESIGN_PARASITICS=placement $(TIMING_INPUTS) $(OPENROAD) -no_splash -exit scripts/clock_power.tcl \
		2>&1 | tee $(BUILD)/cts/clock_power.log

backend-checks: clock-report check-enables check-slvt

# Margins of the cfg_clk and core_clk crossings, and the pin offset they allow, for the integration notes
.PHONY: crossing-margins
crossing-margins: $(FINAL_FILES)
	DESIGN_DEF=$(FINAL)/$(DESIGN).def DESIGN_SPEF='$(FINAL)/$(DESIGN).{corner}.spef' \
		$(TIMING_INPUTS) $(OPENROAD) -no_splash -exit scripts/crossing_margins.tcl 2>&1 | tee $(FINAL)/crossing_margins.log

# The bars must refuse this layout when they stand 1 ps above the smaller hold margin at FF that crossing-margins
# measured
.PHONY: crossing-margins-case
crossing-margins-case:
	@margin=$$(sed -nE 's/^FF (core to cfg|cfg to core) hold +(-?[0-9.]+) ps$$/\2/p' $(FINAL)/crossing_margins.log \
		| sort -g | head -1); \
	if [ -z "$$margin" ]; then echo "crossing-margins-case: no FF hold margin in $(FINAL)/crossing_margins.log"; exit 1; fi; \
	bar=$$(python3 -c "print(round($$margin + 1.0, 1))"); mkdir -p $(CASES); \
	if DESIGN_DEF=$(FINAL)/$(DESIGN).def DESIGN_SPEF='$(FINAL)/$(DESIGN).{corner}.spef' CHECK_CORNER=FF \
		CROSSING_MIN_LATE=$$bar CROSSING_MIN_EARLY=$$bar $(TIMING_INPUTS) $(OPENROAD) -no_splash -exit \
		scripts/crossing_margins.tcl > $(CASES)/crossing_margins.log 2>&1; then \
		cat $(CASES)/crossing_margins.log; echo "crossing-margins-case: a bar of $$bar ps passed"; exit 1; fi; \
	grep -qE "^FF bar FAIL: (core to cfg|cfg to core) hold -?[0-9.]+ ps, below the (late|early) bar of $$bar ps" \
		$(CASES)/crossing_margins.log || \
		{ cat $(CASES)/crossing_margins.log; echo "crossing-margins-case: no hold failure at FF on the bar"; exit 1; }; \
	echo "crossing-margins-case: refused as it should at FF, the bar at $$bar ps above the smaller hold margin $$margin ps"

# Each check must refuse its failing case in tests/cases
CASES := $(FINAL)/cases

# expect_failure: log name, what the log must say, command
define expect_failure
	@mkdir -p $(CASES)
	@if $(3) > $(CASES)/$(1).log 2>&1; then echo "$(1): the check passed its failing case"; exit 1; fi
	@grep -q "$(2)" $(CASES)/$(1).log || { cat $(CASES)/$(1).log; echo "$(1): no '$(2)' in the log"; exit 1; }
	@echo "$(1): refused as it should ($(2))"
endef

# clock_case: case name, shift constraints or none
clock_case = DESIGN_NETLIST=tests/cases/$(1).v DESIGN_TOP=$(1) DESIGN_SDC=tests/cases/$(1).sdc DESIGN_SHIFT_SDC=$(2) \
	DESIGN_PARASITICS=none CHECK_CORNERS=SS CLOCK_REPORT= $(OPENROAD) -no_splash -exit scripts/clock_report.tcl

check-clock-case:
	$(call expect_failure,clock_gates,7 regional gates,$(call clock_case,clock_gates,))
	$(call expect_failure,clock_sections,section cfg_clk could not be measured,$(call clock_case,clock_gates,))
	$(call expect_failure,clock_no_shift,could not be loaded in shift,$(call clock_case,clock_gates,))
	$(call expect_failure,clock_skew,skew [0-9.]* ps over 80,$(call clock_case,clock_skew,))
	$(call expect_failure,clock_crossing,crossing registers spread,$(call clock_case,clock_crossing,tests/cases/clock_crossing_shift.sdc))
	$(call expect_failure,clock_tlm,tlm_clk and core_clk flops spread,$(call clock_case,clock_crossing,tests/cases/clock_crossing_shift.sdc))
	$(call expect_failure,clock_scan,flops get no scan_clk in shift,$(call clock_case,clock_crossing,tests/cases/clock_crossing_shift.sdc))
	$(call expect_failure,clock_levels,clock_tap outputs of rg_weight at [0-9.]* ps over the budget of 227,\
		CLOCK_LEVEL_BUDGET='SS {gate_input 92 dist 137 tap 227 leaf 307}' $(call clock_case,clock_levels,))
	$(call expect_failure,clock_no_taps,clock_tap outputs could not be measured,$(call clock_case,clock_gates,))

check-enables-case:
	$(call expect_failure,enable_paths,an exception,DESIGN_NETLIST=tests/cases/enable_paths.v DESIGN_TOP=enable_paths \
		DESIGN_SDC=tests/cases/enable_paths.sdc DESIGN_PARASITICS=none CHECK_CORNERS=SS \
		$(OPENROAD) -no_splash -exit scripts/check_enables.tcl)

check-slvt-case:
	$(call expect_failure,slvt_cells,SLVT share: MISS,DESIGN_DEF=tests/cases/slvt_cells.def \
		$(OPENROAD) -no_splash -exit scripts/slvt_share.tcl)

backend-cases: check-clock-case check-enables-case check-slvt-case

# Hand-off constraints: each mode at each corner, written from the routed layout with every port budget
# resolved to numbers, then read back with the final netlist in a fresh session that must give the same
# port slacks. One session a corner, as sign-off times them.
HANDOFF_SDC_FILES := $(foreach view,$(VIEW_NAMES),$(FINAL)/$(DESIGN)_$(view).sdc)
HANDOFF_SDC_INPUTS := scripts/handoff_sdc.tcl scripts/load_design.tcl flow/settings.tcl flow/clock_network.tcl
view_mode = $(word 1,$(subst _, ,$(1)))
view_corner = $(word 2,$(subst _, ,$(1)))

.PRECIOUS: $(STAMPS)/sdc_%.sum

$(STAMPS)/sdc_%.sum: $(FINAL_FILES) FORCE
	$(call content_stamp,$(HANDOFF_SDC_INPUTS) $(SDC_INPUTS) $(FINAL)/$(DESIGN).def \
		$(FINAL)/$(DESIGN).v $(FINAL)/$(DESIGN).$(call view_corner,$*).spef,$(OPENROAD) $* grade $(GRADE))

$(FINAL)/$(DESIGN)_%.sdc: $(STAMPS)/sdc_%.sum
	DESIGN_DEF=$(FINAL)/$(DESIGN).def DESIGN_NETLIST=$(FINAL)/$(DESIGN).v \
		DESIGN_SPEF=$(FINAL)/$(DESIGN).$(call view_corner,$*).spef DESIGN_SDC=constraints/$(call view_mode,$*).sdc \
		CHECK_CORNER=$(call view_corner,$*) HANDOFF_SDC=$@ HANDOFF_SLACKS=$(FINAL)/$(DESIGN)_$*.slacks \
		$(OPENROAD) -no_splash -exit scripts/handoff_sdc.tcl 2>&1 | tee $(FINAL)/sdc_$*.log

handoff-sdc: $(HANDOFF_SDC_FILES)

# Hand-off folder: every file that chip integration takes from the block, and a manifest. The IR-drop
# summary comes from the sign-off run on this layout, which make signoff leaves in SIGNOFF_OUT.
HANDOFF := $(BUILD)/handoff
SIGNOFF_OUT ?= build/signoff/$(SIGNOFF_NAME)

# Each file with the make target that builds it
HANDOFF_ITEMS := final:$(FINAL)/$(DESIGN).gds final:$(FINAL)/$(DESIGN).def final:$(FINAL)/$(DESIGN).v \
	final:$(FINAL)/$(DESIGN).pg.v $(foreach file,$(SPEF_FILES),final:$(file)) \
	$(foreach file,$(VIEW_FILES),views:$(file)) $(foreach file,$(HANDOFF_SDC_FILES),handoff-sdc:$(file)) \
	clock-report:$(FINAL)/clock.rpt

# The clock report is made again when it is older than the layout
handoff: $(FINAL_FILES) $(FINAL)/$(DESIGN).gds $(VIEW_FILES) $(HANDOFF_SDC_FILES)
	@if [ ! -f $(FINAL)/clock.rpt ] || [ $(FINAL)/clock.rpt -ot $(FINAL)/$(DESIGN).def ]; then \
		$(MAKE) BUILD=$(BUILD) clock-report; fi
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	cp $(foreach item,$(HANDOFF_ITEMS),$(lastword $(subst :, ,$(item)))) $(HANDOFF)/
	python3 scripts/handoff_ir.py $(SIGNOFF_OUT) $(HANDOFF)/$(DESIGN).def $(HANDOFF)/$(DESIGN).ir.rpt
	scripts/manifest.sh $(HANDOFF) $(HANDOFF_ITEMS) signoff:$(HANDOFF)/$(DESIGN).ir.rpt

# Block views against flat timing at SS and FF in each mode: a top holding the Liberty model and LEF,
# timed with the hand-off constraints, beside the routed block's own port slacks. A run, not a check;
# the folders can name the files of another build.
MODEL_VIEWS ?= $(FINAL)
MODEL_SDC_DIR ?= $(FINAL)
MODEL_OUT ?= $(FINAL)/models

.PHONY: models-vs-flat
models-vs-flat:
	@mkdir -p $(MODEL_OUT)
	@for view in func_ss func_ff shift_ss shift_ff; do \
		CHECK_CORNER=$${view#*_} MODEL_MODE=$${view%_*} MODEL_REPORT=$(MODEL_OUT)/$$view.rpt \
		DESIGN_NETLIST=$(MODEL_VIEWS)/$(DESIGN).v MODEL_LEF=$(MODEL_VIEWS)/$(DESIGN).lef \
		MODEL_LIB=$(MODEL_VIEWS)/$(DESIGN)_$$view.lib HANDOFF_SDC=$(MODEL_SDC_DIR)/$(DESIGN)_$$view.sdc \
		FLAT_SLACKS=$(MODEL_SDC_DIR)/$(DESIGN)_$$view.slacks \
		$(OPENROAD) -no_splash -exit scripts/model_vs_flat.tcl > $(MODEL_OUT)/$$view.log 2>&1 \
		|| { tail $(MODEL_OUT)/$$view.log; exit 1; }; \
		cat $(MODEL_OUT)/$$view.rpt; done

# Each hand-off check must refuse its failing case: a budget changed after writing, a machine path in the
# constraints, an abstract whose supply pins stop below M8, and an IR summary of another layout
HANDOFF_CASE := $(CASES)/handoff
HANDOFF_CASE_INPUTS := DESIGN_NETLIST=tests/cases/handoff_ports.v DESIGN_TOP=handoff_ports DESIGN_PARASITICS=none \
	CHECK_CORNER=SS HANDOFF_SLACKS=$(HANDOFF_CASE)/ports.slacks

handoff-cases:
	@mkdir -p $(HANDOFF_CASE)
	$(HANDOFF_CASE_INPUTS) DESIGN_SDC=tests/cases/handoff_ports.sdc HANDOFF_SDC=$(HANDOFF_CASE)/ports.sdc \
		$(OPENROAD) -no_splash -exit scripts/handoff_sdc.tcl > $(HANDOFF_CASE)/ports.log 2>&1 \
		|| { cat $(HANDOFF_CASE)/ports.log; exit 1; }
	sed -E 's/^(set_input_delay) [0-9.]+ (.* -max .*)$$/\1 100 \2/' $(HANDOFF_CASE)/ports.sdc > $(HANDOFF_CASE)/changed.sdc
	{ cat $(HANDOFF_CASE)/ports.sdc; echo 'source /opt/signoff/sdc.tcl'; } > $(HANDOFF_CASE)/sourced.sdc
	$(call expect_failure,handoff_changed_budget,port slacks differ,$(HANDOFF_CASE_INPUTS) HANDOFF_CHECK=1 \
		HANDOFF_SDC=$(HANDOFF_CASE)/changed.sdc $(OPENROAD) -no_splash -exit scripts/handoff_sdc.tcl)
	$(call expect_failure,handoff_machine_path,machine path,$(HANDOFF_CASE_INPUTS) HANDOFF_CHECK=1 \
		HANDOFF_SDC=$(HANDOFF_CASE)/sourced.sdc $(OPENROAD) -no_splash -exit scripts/handoff_sdc.tcl)
	cp tests/cases/handoff_no_supply.lef $(HANDOFF_CASE)/
	$(call expect_failure,handoff_supply_pins,no VDD pin with USE POWER on M8,scripts/manifest.sh $(HANDOFF_CASE) \
		views:handoff_no_supply.lef)
	$(call expect_failure,handoff_ir_layout,differs from,python3 scripts/handoff_ir.py tests/cases/handoff_ir_run \
		tests/cases/handoff_ports.v $(HANDOFF_CASE)/ir.rpt)
