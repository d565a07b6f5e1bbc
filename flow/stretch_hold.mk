# Stretch hold, release 1.5: the functional ECO on the release's routed block of the grade. The changed sources are
# a copy of the repository's with the patches of eco/stretch_hold applied. The ECO's layout is built in a folder of
# its own from the routed database in $(FINAL), and the finished block, its views and the own checks come from the
# same rules as the base's, run on that folder. Included at the end of the top Makefile.

ECO_DIR := eco/stretch_hold
ECO_TREE := build/stretch_hold/tree
ECO_BUILD := $(BUILD)/stretch_hold
ECO_STAMPS := $(ECO_BUILD)/stamps
ECO_SPLICE_DIR := $(ECO_BUILD)/splice
ECO_SPLICES := dpm_regs_hold_splice dpm_droop_hold_splice
ECO_DESIGN_JSON := build/stretch_hold/design.json build/stretch_hold/design_g2.json
# The changed RTL's file list, from the repository root
ECO_RTL_LIST := build/stretch_hold/files.f
# Planted faults for the ECO's sign-off: the release's and the ECO's own, each aimed at the changed copy
ECO_FAULTS := tests/cases/cfg_reset_third_stage.patch tests/cases/cfg_regs_reset_late.patch \
	$(wildcard $(ECO_DIR)/faults/*.patch)
# The released testbench's tests and the ECO's own
ECO_TESTS := $(BENCH_TESTS) $(shell sed -e 's/\#.*//' $(ECO_DIR)/tests.txt)
# Make on the ECO's layout folder: its finished block from the ECO stage's database, never rebuilt from the base flow
ECO_MAKE = $(MAKE) GRADE=$(GRADE) BUILD=$(ECO_BUILD) -o $(ECO_BUILD)/eco/$(DESIGN).odb
# Make in the changed sources' copy, for the simulations
ECO_TREE_MAKE = $(MAKE) -C $(ECO_TREE) GRADE=$(GRADE) BENCH_TESTS="$(ECO_TESTS)"

.PHONY: stretch-hold stretch-hold-tree stretch-hold-checks stretch-hold-bench stretch-hold-mutants stretch-hold-mutants-case

# Changed sources
ECO_TREE_FILES := $(shell find rtl tb tools scripts constraints flow tests $(ECO_DIR) -type f) Makefile design.json \
	design_g2.json

build/stretch_hold/stamps/tree.sum: FORCE
	$(call content_stamp,$(ECO_TREE_FILES),tree)

$(ECO_TREE)/Makefile $(ECO_DESIGN_JSON) $(ECO_RTL_LIST) &: build/stretch_hold/stamps/tree.sum
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)
	cp -r rtl tb tools scripts constraints flow tests eco Makefile design.json design_g2.json $(ECO_TREE)/
	cd $(ECO_TREE) && for patch in $(ECO_DIR)/rtl.patch $(ECO_DIR)/tb.patch; do \
		patch -p1 --no-backup-if-mismatch --quiet < $$patch || exit 1; done
	sed 's#^rtl/#$(ECO_TREE)/rtl/#' $(ECO_TREE)/rtl/files.f > $(ECO_RTL_LIST)
	python3 scripts/eco_design.py design.json $(ECO_TREE) $(ECO_DIR)/signoff_runs.txt build/stretch_hold/design.json
	python3 scripts/eco_design.py design_g2.json $(ECO_TREE) $(ECO_DIR)/signoff_runs.txt build/stretch_hold/design_g2.json
	mkdir -p build/stretch_hold/faults
	for patch in $(ECO_FAULTS); do \
		sed -E 's#^(---|\+\+\+) ([ab])/(rtl|tb)/#\1 \2/$(ECO_TREE)/\3/#' $$patch > build/stretch_hold/faults/$$(basename $$patch); done

stretch-hold-tree: $(ECO_TREE)/Makefile

# The changed block, synthesized whole with the base's settings: the reference of equivalence and the registers'
# names
$(ECO_BUILD)/synth/$(DESIGN).v: $(ECO_RTL_LIST) FORCE
	$(MAKE) GRADE=$(GRADE) BUILD=$(ECO_BUILD) RTL_LIST=$(ECO_RTL_LIST) synth

# Splice modules: synthesized with the base's settings, then listed cell by cell for the ECO stage
define eco_splice
$(ECO_STAMPS)/$(1).sum: FORCE
	$$(call content_stamp,$(ECO_DIR)/splice/$(1).sv $(ECO_DIR)/splice/$(1).sdc flow/settings.tcl $(TOOL_FILES) \
		$(ECO_SYNTH_SCRIPT),$$(ECO_SYNTH_RUN) $(THREADS) grade $(GRADE))

$(ECO_SPLICE_DIR)/$(1).v: $(ECO_STAMPS)/$(1).sum
	@mkdir -p $$(@D)
	SPEED_GRADE=$(GRADE) $$(ECO_SYNTH_RUN) $$(@D) $(1) $(ECO_DIR)/splice/$(1).sdc $(THREADS) $(ECO_DIR)/splice/$(1).sv \
		2>&1 | tee $$(@D)/$(1).log

$(ECO_SPLICE_DIR)/$(1).tcl: $(ECO_SPLICE_DIR)/$(1).v $(ECO_BUILD)/synth/$(DESIGN).v scripts/splice_netlist.py
	python3 scripts/splice_netlist.py $$< $(ECO_BUILD)/synth/$(DESIGN).v \
		$(if $(findstring droop,$(1)),u_droop.,u_axi_regs.) stretch_hold_$(if $(findstring droop,$(1)),droop,regs)_ $$@
endef
$(foreach splice,$(ECO_SPLICES),$(eval $(call eco_splice,$(splice))))

# The ECO stage on the release's routed database
ECO_SPLICE_FILES := $(foreach splice,$(ECO_SPLICES),$(ECO_SPLICE_DIR)/$(splice).tcl)

$(ECO_STAMPS)/eco.sum: $(FINAL)/$(DESIGN).odb $(ECO_SPLICE_FILES) FORCE
	$(call content_stamp,flow/stretch_hold.tcl $(BACKEND_INPUTS) $(FINAL)/$(DESIGN).odb $(ECO_SPLICE_FILES),$(PNR_RUN) grade $(GRADE))

$(ECO_BUILD)/eco/$(DESIGN).odb: $(ECO_STAMPS)/eco.sum
	@mkdir -p $(@D)
	FLOW_BUILD=$(ECO_BUILD) FLOW_STAGE=eco ECO_START=$(FINAL)/$(DESIGN).odb ECO_SPLICE='$(ECO_SPLICE_FILES)' \
		$(PNR_RUN) flow/stretch_hold.tcl 2>&1 | tee $(@D)/stretch_hold.log

# The finished block, GDS, picture and views
stretch-hold: $(ECO_BUILD)/eco/$(DESIGN).odb
	$(ECO_MAKE) final views

# The project's own checks on the changed block; the hold classes take the release's tree stage
stretch-hold-checks:
	$(ECO_MAKE) CLOSURE_TREE_LAYOUT=$(BUILD) clock-report crossing-margins check-enables check-slvt scan-shift \
		hold-classes worst-paths clock-power

# The testbench with the ECO's tests on the changed RTL: every test at the project's seeds, the reset run in four
# states and the regional enable table
stretch-hold-bench: $(ECO_TREE)/Makefile
	$(ECO_TREE_MAKE) bench-seeds reset-4state gating-table

# Cells, nets and wiring that the ECO changed against the release's routed block. The cells that the ECO stage
# replaced may be removed, and every rerouted net must be an ECO net or lie near one.
ECO_CHANGES_REPORT := $(ECO_BUILD)/final/eco_changes.rpt
ECO_REPLACED := $(ECO_BUILD)/eco/replaced.rpt
ECO_CHANGES_CASE := $(ECO_BUILD)/cases
eco_changes_run = allowed=(); while read -r cell rest; do [ -z "$$cell" ] || allowed+=(--allow-removed "$$cell"); \
	done < $(ECO_REPLACED); python3 scripts/eco_changes.py $(1) $(2) $(3) "$${allowed[@]}" \
	$(foreach lef,$(CLOCK_PICTURE_LEFS),--lef $(lef))

.PHONY: stretch-hold-changes stretch-hold-changes-case
stretch-hold-changes:
	@test -f $(ECO_REPLACED) || { echo "stretch-hold-changes: no $(ECO_REPLACED)"; exit 1; }
	$(call eco_changes_run,$(FINAL)/$(DESIGN).def,$(ECO_BUILD)/final/$(DESIGN).def,$(ECO_CHANGES_REPORT))

# The check must refuse the finished block with one segment of a net far from the ECO moved by a track
stretch-hold-changes-case:
	@test -f $(ECO_REPLACED) || { echo "stretch-hold-changes-case: no $(ECO_REPLACED)"; exit 1; }
	@mkdir -p $(ECO_CHANGES_CASE)
	python3 tests/cases/eco_far_reroute.py $(FINAL)/$(DESIGN).def $(ECO_BUILD)/final/$(DESIGN).def \
		$(ECO_CHANGES_CASE)/far_reroute.def > $(ECO_CHANGES_CASE)/far_reroute.txt
	@cat $(ECO_CHANGES_CASE)/far_reroute.txt
	@if ( $(call eco_changes_run,$(FINAL)/$(DESIGN).def,$(ECO_CHANGES_CASE)/far_reroute.def,$(strip \
		$(ECO_CHANGES_CASE)/eco_changes.rpt)) ) > $(ECO_CHANGES_CASE)/eco_changes.log 2>&1; then \
		cat $(ECO_CHANGES_CASE)/eco_changes.log; echo "stretch-hold-changes-case: the moved segment passed"; exit 1; fi
	@net=$$(sed -n 's/^net //p' $(ECO_CHANGES_CASE)/far_reroute.txt); \
	named=$$(awk '/^Rerouted nets unaccounted for/ {listed = 1; next} /^$$/ {listed = 0} listed {print $$1}' \
		$(ECO_CHANGES_CASE)/eco_changes.rpt); \
	if [ -z "$$net" ] || ! grep -q "^eco changes: FAIL" $(ECO_CHANGES_CASE)/eco_changes.log || \
		! grep -qxF -- "$$net" <<< "$$named"; then \
		cat $(ECO_CHANGES_CASE)/eco_changes.log; \
		echo "stretch-hold-changes-case: the check failed, but not on net $$net"; exit 1; fi; \
	echo "stretch-hold-changes-case: refused as it should (net $$net rerouted far from the ECO)"

# Mutants of the changed lines, caught by the stretch tests and the droop test on the changed RTL
ECO_MUTANTS_DIR := $(ECO_BUILD)/mutants
ECO_MUTANTS_RUN = CELL_MODELS="$(CELL_MODELS)" PERIOD_NS=$(GRADE_PERIOD_NS) MUTANT_JOBS=$(SEED_JOBS) tools/eco_mutants.sh

stretch-hold-mutants: $(ECO_TREE)/Makefile
	$(ECO_MUTANTS_RUN) $(ECO_TREE) $(ECO_MUTANTS_DIR)

# With no test to run, every mutant survives, and the runner must fail
stretch-hold-mutants-case: $(ECO_TREE)/Makefile
	@if MUTANT_TESTS= $(ECO_MUTANTS_RUN) $(ECO_TREE) $(ECO_MUTANTS_DIR)_case > $(ECO_BUILD)/mutants_case.log 2>&1; then \
		cat $(ECO_BUILD)/mutants_case.log; echo "stretch-hold-mutants-case: no test run, and the runner passed"; exit 1; fi
	@grep -q 'eco-mutants: 0 of [0-9]* mutants caught' $(ECO_BUILD)/mutants_case.log || \
		{ cat $(ECO_BUILD)/mutants_case.log; echo "stretch-hold-mutants-case: failed, but not for lack of catches"; exit 1; }
	@echo "stretch-hold-mutants-case: refused as it should, with no test every mutant survives"

# Picture of the changed area around the stretch_req flops, drawn by KLayout from the finished DEF
.PHONY: stretch-hold-picture
stretch-hold-picture:
	$(KLAYOUT) -zz -r flow/stretch_hold_picture.py -rd def_file=$(ECO_BUILD)/final/$(DESIGN).def \
		-rd png_file=$(ECO_BUILD)/final/$(DESIGN)_stretch_hold.png -rd lef_files='$(CLOCK_PICTURE_LEFS)' -rd half_um=35 \
		2>&1 | tee $(ECO_BUILD)/final/stretch_hold_picture.log
