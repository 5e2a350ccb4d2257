include flow/settings.mk

VIEWS_DIR := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEWS_CHECKS := $(BUILD)/views_checks
VIEW_CORNERS := SS TT FF
HANDOFF_ODB := $(PNR_DIR)/10_final.odb
HANDOFF_DEF := $(PNR_DIR)/10_final.def
HANDOFF_GDS := $(PNR_DIR)/10_final.gds
HANDOFF_SPEF := $(PNR_DIR)/10_final.spef
VIEWS_PYTHON ?= $(PYTHON_EXE)

VIEW_LIBS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEW_SPEFS := $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEW_FILES := $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v $(VIEW_LIBS) $(VIEW_SPEFS) \
  $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/func.sdc $(VIEWS_DIR)/shift.sdc $(VIEWS_DIR)/README.txt

.DELETE_ON_ERROR:

# The raw models and the flat timing stay in views_work for the record and are not made again on every run.
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEWS_WORK)/$(DESIGN)_$(corner)_raw.lib $(VIEWS_WORK)/flat_$(corner).tsv)

# The views and then their checks.
views: views-check

# The SPEF comes out of the same stage as the final database, so the database stands for it as a prerequisite and
# each recipe that reads it fails where it is missing.
$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v &: $(HANDOFF_ODB) flow/views.tcl
	mkdir -p $(VIEWS_DIR) $(VIEWS_WORK)
	VIEW=abstract IN_ODB=$(HANDOFF_ODB) OUT_LEF=$(VIEWS_DIR)/$(DESIGN).lef OUT_VERILOG=$(VIEWS_DIR)/$(DESIGN).v \
	  $(OPENROAD) -no_splash -exit flow/views.tcl > $(VIEWS_WORK)/abstract.log 2>&1 \
	  || (tail -30 $(VIEWS_WORK)/abstract.log; exit 1)

# Timing models, one corner to a session. write_timing_model leaves the derates out, so each model is written raw,
# the flat port timing of its corner is measured in a session of its own, and the model's setup, hold and clock to
# output are set to it (flow/views_lib.py calibrate). A name that matches nothing only warns in the SDC reader, so
# the logs are searched for it as well.
$(VIEWS_WORK)/$(DESIGN)_%_raw.lib: $(HANDOFF_ODB) $(VIEWS_WORK)/func_model.sdc flow/views.tcl
	mkdir -p $(VIEWS_WORK)
	VIEW=timing CORNER=$* IN_ODB=$(HANDOFF_ODB) SPEF=$(HANDOFF_SPEF) SDC_FILE=$(VIEWS_WORK)/func_model.sdc OUT_LIB=$@ \
	  $(OPENROAD) -no_splash -exit flow/views.tcl > $(VIEWS_WORK)/timing_$*.log 2>&1 \
	  || (tail -30 $(VIEWS_WORK)/timing_$*.log; exit 1)
	if grep -E 'STA-[0-9]+\].*(not found|matches nothing)' $(VIEWS_WORK)/timing_$*.log; then rm -f $@; exit 1; fi

$(VIEWS_WORK)/flat_%.tsv: $(HANDOFF_ODB) $(SDC_FUNC) flow/views.tcl flow/views_flat.tcl
	mkdir -p $(VIEWS_WORK)
	VIEW=flat CORNER=$* IN_ODB=$(HANDOFF_ODB) SPEF=$(HANDOFF_SPEF) SDC_FILE=$(SDC_FUNC) OUT_FLAT=$@ \
	  $(OPENROAD) -no_splash -exit flow/views.tcl > $(VIEWS_WORK)/flat_$*.log 2>&1 \
	  || (rm -f $@; tail -30 $(VIEWS_WORK)/flat_$*.log; exit 1)
	if grep -E 'STA-[0-9]+\].*(not found|matches nothing)' $(VIEWS_WORK)/flat_$*.log; then rm -f $@; exit 1; fi

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_WORK)/$(DESIGN)_%_raw.lib $(VIEWS_WORK)/flat_%.tsv flow/views_lib.py
	mkdir -p $(VIEWS_DIR)
	$(PYTHON) flow/views_lib.py calibrate $(VIEWS_WORK)/$(DESIGN)_$*_raw.lib $(VIEWS_WORK)/flat_$*.tsv $(SDC_FUNC) $@

# write_timing_model counts the driving cell of the clock port into every arc and the output load of the constraints
# into every output table, so the timing views are written from the functional constraints without either.
$(VIEWS_WORK)/func_model.sdc: $(SDC_FUNC)
	mkdir -p $(VIEWS_WORK)
	sed '/^set_driving_cell /d; /^set_load /d' $(SDC_FUNC) > $@
	if grep -n -E 'set_driving_cell|set_load' $@; then echo "views: a driving cell or load is left in $@"; exit 1; fi

# The platform's extraction rules hold one RC corner (DensityModel 0 only), so each corner's SPEF is the one
# extraction of the final stage under that corner's name. README.txt in the views says so.
$(VIEWS_DIR)/$(DESIGN)_%.spef: $(HANDOFF_ODB)
	mkdir -p $(VIEWS_DIR)
	cp $(HANDOFF_SPEF) $@

$(VIEWS_DIR)/README.txt: $(HANDOFF_ODB) flow/views.mk
	mkdir -p $(VIEWS_DIR)
	{ echo "Hand-off views of $(DESIGN), written by make views from $(HANDOFF_ODB)."; \
	  echo "Liberty: $(DESIGN)_SS.lib, $(DESIGN)_TT.lib, $(DESIGN)_FF.lib, mode func, calibrated to flat timing"; \
	  echo "  with the derates of constraints/func.sdc; the block's on-chip variation is in the arcs."; \
	  echo "SPEF: the platform's extraction rules ($$(basename $(PLATFORM_DIR))/rcx_patterns.rules) hold one RC"; \
	  echo "  corner, so $(DESIGN)_SS.spef, $(DESIGN)_TT.spef and $(DESIGN)_FF.spef are the same single"; \
	  echo "  extraction under three names; the corners differ in cells only."; \
	  echo "LEF, netlist (without fill, decap and tap cells), GDS, func.sdc and shift.sdc: see doc/integration.rst."; \
	} > $@

$(VIEWS_DIR)/$(DESIGN).gds: $(HANDOFF_GDS)
	mkdir -p $(VIEWS_DIR)
	cp $(HANDOFF_GDS) $@

$(VIEWS_DIR)/%.sdc: constraints/%.sdc
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# The checks of the views, run by make views and as a step of make signoff: the LEF against the DEF and GDS, each
# model against flat timing at its corner, and each SPEF read back. One session to a corner, the three side by side.
views-check: $(VIEW_FILES) $(HANDOFF_DEF)
	@mkdir -p $(VIEWS_CHECKS)
	@test -n "$(VIEWS_PYTHON)" || { echo "views-lef: FAIL no Python with klayout, set PYTHON_EXE"; exit 1; }
	@failed=0; pids=; \
	$(VIEWS_PYTHON) flow/check_views_lef.py --lef $(VIEWS_DIR)/$(DESIGN).lef --def $(HANDOFF_DEF) \
	  --gds $(VIEWS_DIR)/$(DESIGN).gds --report $(VIEWS_CHECKS)/lef.txt || failed=1; \
	for corner in $(VIEW_CORNERS); do \
	  VIEW=check CORNER=$$corner IN_ODB=$(HANDOFF_ODB) SPEF=$(VIEWS_DIR)/$(DESIGN)_$$corner.spef SDC_FILE=$(SDC_FUNC) \
	    OUT_FLAT=$(VIEWS_CHECKS)/flat_$$corner.tsv OUT_ANNOTATION=$(VIEWS_CHECKS)/spef_$$corner.txt \
	    $(OPENROAD) -no_splash -exit flow/views.tcl > $(VIEWS_CHECKS)/check_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	  VIEW=insertion CORNER=$$corner IN_ODB=$(HANDOFF_ODB) SPEF=$(VIEWS_DIR)/$(DESIGN)_$$corner.spef \
	    SDC_FILE=$(SDC_FUNC) OUT_INSERTION=$(VIEWS_CHECKS)/insertion_$$corner.tsv \
	    $(OPENROAD) -no_splash -exit flow/views.tcl > $(VIEWS_CHECKS)/insertion_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for corner in $(VIEW_CORNERS); do \
	  if grep -E 'STA-[0-9]+\].*(not found|matches nothing)|^Error' $(VIEWS_CHECKS)/check_$$corner.log \
	      $(VIEWS_CHECKS)/insertion_$$corner.log; then \
	    echo "views-check: FAIL at $$corner, see $(VIEWS_CHECKS)/check_$$corner.log"; failed=1; fi; \
	  $(PYTHON) flow/views_lib.py check $(VIEWS_DIR)/$(DESIGN)_$$corner.lib $(VIEWS_CHECKS)/flat_$$corner.tsv \
	    $(SDC_FUNC) --corner $$corner --insertion $(VIEWS_CHECKS)/insertion_$$corner.tsv \
	    --report $(VIEWS_CHECKS)/lib_$$corner.txt || failed=1; \
	  $(PYTHON) flow/check_views_spef.py $(VIEWS_DIR)/$(DESIGN)_$$corner.spef $(VIEWS_CHECKS)/spef_$$corner.txt \
	    || failed=1; \
	done; \
	test $$failed -eq 0

.PHONY: views views-check
