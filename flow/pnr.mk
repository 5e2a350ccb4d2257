include flow/settings.mk

PNR_REPORTS := $(PNR_DIR)/reports
PNR_LOGS := $(PNR_DIR)/logs
FEED_POINTS := $(PNR_DIR)/feed_points.toml
CHAINS := $(PNR_REPORTS)/chains.txt

# The cut report and the power grid share the M6 strap plan, because M6 is the only lengthwise layer over the
# macros.
export M6_STRAP_WIDTH := 0.288
export M6_STRAP_PITCH := 4.32

define run_stage
	mkdir -p $(PNR_REPORTS) $(PNR_LOGS)
	$(1) > $(PNR_LOGS)/$(2).log 2>&1 || (tail -30 $(PNR_LOGS)/$(2).log; exit 1)
endef

.DELETE_ON_ERROR:

floorplan: $(PNR_DIR)/3_pdn.odb

place: $(PNR_DIR)/6_place.odb

check-floorplan: $(PNR_DIR)/6_place.odb
	$(OPENROAD) -python -exit flow/check_floorplan.py $(PNR_DIR)

$(PNR_DIR)/1_floorplan.odb: $(NETLIST) flow/floorplan.py flow/settings.tcl flow/pnr.mk $(PLATFORM_FILES)
	$(call run_stage,$(OPENROAD) -python -exit flow/floorplan.py $(NETLIST) $@ $(PNR_REPORTS),1_floorplan)

$(PNR_DIR)/2_scan.odb: $(PNR_DIR)/1_floorplan.odb flow/scan.py
	$(call run_stage,$(OPENROAD) -python -exit flow/scan.py swap $< $@,2_scan)

$(PNR_DIR)/3_pdn.odb: $(PNR_DIR)/2_scan.odb flow/pdn.tcl flow/pnr.mk
	$(call run_stage,IN_ODB=$< OUT_ODB=$@ REPORT_DIR=$(PNR_REPORTS) FEED_POINTS=$(FEED_POINTS) \
	  $(OPENROAD) -no_splash -exit flow/pdn.tcl,3_pdn)

$(PNR_DIR)/4_global_place.odb: $(PNR_DIR)/3_pdn.odb flow/place.tcl $(SDC_FUNC)
	$(call run_stage,IN_ODB=$< OUT_ODB=$@ REPORT_DIR=$(PNR_REPORTS) SDC_FILE=$(SDC_FUNC) PLACE_STEP=global \
	  $(OPENROAD) -no_splash -exit flow/place.tcl,4_global_place)

$(PNR_DIR)/5_scan_stitch.odb: $(PNR_DIR)/4_global_place.odb flow/scan.py
	$(call run_stage,$(OPENROAD) -python -exit flow/scan.py stitch $< $@ $(CHAINS),5_scan_stitch)

$(PNR_DIR)/6_place.odb: $(PNR_DIR)/5_scan_stitch.odb flow/place.tcl $(SDC_FUNC)
	$(call run_stage,IN_ODB=$< OUT_ODB=$@ REPORT_DIR=$(PNR_REPORTS) SDC_FILE=$(SDC_FUNC) PLACE_STEP=detail \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/place.tcl,6_place)
	$(call run_stage,$(OPENROAD) -python -exit flow/floorplan.py --cuts $@ $(PNR_REPORTS)/cuts_placed.txt,6_cuts)

.PHONY: floorplan place check-floorplan
