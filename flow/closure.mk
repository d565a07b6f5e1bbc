# Closure reports on a finished layout: hold buffers by class, and the worst paths.
# Included at the end of the top Makefile.

# They read the layout of CLOSURE_LAYOUT as it stands and rebuild nothing, so that another build's
# layout can be read as well; the reports go to CLOSURE_OUT.
CLOSURE_LAYOUT ?= $(BUILD)
CLOSURE_OUT ?= $(CLOSURE_LAYOUT)/closure
# The tree stage's layout, which tells the hold buffers that the tree stage left from those added after it
CLOSURE_TREE_LAYOUT ?= $(CLOSURE_LAYOUT)
CLOSURE_INPUTS = DESIGN_DEF=$(CLOSURE_LAYOUT)/final/$(DESIGN).def \
	DESIGN_SPEF='$(CLOSURE_LAYOUT)/final/$(DESIGN).{corner}.spef'

.PHONY: hold-classes worst-paths

# Each grade's report gives its buffers beside its release 1.3 layout, whose reports are committed (runs r34
# and r35; release 1.2's are r20 and r30)
HOLD_BESIDE_1 := HOLD_BESIDE=runs/r34-hold-classes.rpt HOLD_BESIDE_NAME='release 1.3, run r34'
HOLD_BESIDE_2 := HOLD_BESIDE=runs/r35-hold-classes.rpt HOLD_BESIDE_NAME='release 1.3, run r35'

hold-classes:
	@mkdir -p $(CLOSURE_OUT)
	$(CLOSURE_INPUTS) $(HOLD_BESIDE_$(GRADE)) HOLD_TREE_DEF=$(CLOSURE_TREE_LAYOUT)/cts/$(DESIGN).def HOLD_DATA_DIR=$(CLOSURE_OUT)/hold_classes \
		HOLD_REPORT=$(CLOSURE_OUT)/hold_classes.rpt \
		$(OPENROAD) -no_splash -exit scripts/hold_classes.tcl 2>&1 | tee $(CLOSURE_OUT)/hold_classes.log

worst-paths:
	@mkdir -p $(CLOSURE_OUT)
	$(CLOSURE_INPUTS) WORST_PATHS_REPORT=$(CLOSURE_OUT)/worst_paths.rpt \
		$(OPENROAD) -no_splash -exit scripts/worst_paths.tcl 2>&1 | tee $(CLOSURE_OUT)/worst_paths.log
