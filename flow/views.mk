include flow/settings.mk

VIEWS_DIR := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEW_CORNERS := SS TT FF
HANDOFF_ODB := $(PNR_DIR)/10_final.odb
HANDOFF_GDS := $(PNR_DIR)/10_final.gds
HANDOFF_SPEF := $(PNR_DIR)/10_final.spef

VIEW_FILES := $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v \
  $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib) \
  $(VIEWS_DIR)/$(DESIGN).spef $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/func.sdc $(VIEWS_DIR)/shift.sdc

.DELETE_ON_ERROR:

views: $(VIEW_FILES)

# The SPEF comes out of the same stage as the final database, so the database stands for it as a prerequisite and
# each recipe that reads it fails where it is missing.
$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v &: $(HANDOFF_ODB) flow/views.tcl
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEW=abstract IN_ODB=$(HANDOFF_ODB) OUT_LEF=$(VIEWS_DIR)/$(DESIGN).lef OUT_VERILOG=$(VIEWS_DIR)/$(DESIGN).v \
	  $(OPENROAD) -no_splash -exit flow/views.tcl > $(VIEWS_WORK)/abstract.log 2>&1 \
	  || (tail -30 $(VIEWS_WORK)/abstract.log; exit 1)

# A name that matches nothing only warns in the SDC reader, so the log is searched for it as well.
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(HANDOFF_ODB) $(VIEWS_WORK)/func_model.sdc flow/views.tcl
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEW=timing CORNER=$* IN_ODB=$(HANDOFF_ODB) SPEF=$(HANDOFF_SPEF) SDC_FILE=$(VIEWS_WORK)/func_model.sdc OUT_LIB=$@ \
	  $(OPENROAD) -no_splash -exit flow/views.tcl > $(VIEWS_WORK)/timing_$*.log 2>&1 \
	  || (tail -30 $(VIEWS_WORK)/timing_$*.log; exit 1)
	if grep -E 'STA-[0-9]+\].*(not found|matches nothing)' $(VIEWS_WORK)/timing_$*.log; then exit 1; fi

# write_timing_model counts the driving cell of the clock port into every arc, so the timing views are written
# from the functional constraints without driving cells.
$(VIEWS_WORK)/func_model.sdc: $(SDC_FUNC)
	mkdir -p $(VIEWS_WORK)
	sed '/^set_driving_cell /d' $(SDC_FUNC) > $@
	if grep -n set_driving_cell $@; then echo "views: a driving cell is left in $@"; exit 1; fi

$(VIEWS_DIR)/$(DESIGN).spef: $(HANDOFF_ODB)
	mkdir -p $(VIEWS_DIR)
	cp $(HANDOFF_SPEF) $@

$(VIEWS_DIR)/$(DESIGN).gds: $(HANDOFF_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $(HANDOFF_GDS) $@

$(VIEWS_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(VIEWS_DIR)
	cp $< $@

.PHONY: views
