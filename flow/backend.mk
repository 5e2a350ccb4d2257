include flow/settings.mk

cts: $(PNR_DIR)/7_cts.odb

route: $(PNR_DIR)/9_route.odb

eco: $(PNR_DIR)/9_eco_3.odb

final: $(PNR_DIR)/10_final.gds

$(PNR_DIR)/7_cts.odb: $(PNR_DIR)/6_place.odb flow/cts.tcl $(SDC_FUNC)
	$(call run_stage,IN_ODB=$< OUT_ODB=$@ REPORT_DIR=$(PNR_REPORTS) SDC_FILE=$(SDC_FUNC) \
	  $(OPENROAD) -no_splash -exit flow/cts.tcl,7_cts)

$(PNR_DIR)/8_grt.odb: $(PNR_DIR)/7_cts.odb flow/route.tcl $(SDC_FUNC)
	$(call run_stage,IN_ODB=$< OUT_ODB=$@ REPORT_DIR=$(PNR_REPORTS) SDC_FILE=$(SDC_FUNC) ROUTE_STEP=global \
	  $(OPENROAD) -no_splash -exit flow/route.tcl,8_grt)

$(PNR_DIR)/9_route.odb: $(PNR_DIR)/8_grt.odb flow/route.tcl
	$(call run_stage,IN_ODB=$< OUT_ODB=$@ REPORT_DIR=$(PNR_REPORTS) SDC_FILE=$(SDC_FUNC) ROUTE_STEP=detail \
	  $(OPENROAD) -no_splash -exit flow/route.tcl,9_route)

# The repair after extraction works on both modes at both corners and routes only the nets that it changed.
$(PNR_DIR)/9_eco.odb: $(PNR_DIR)/9_route.odb flow/eco.tcl flow/eco_route.tcl $(SDC_FUNC) $(SDC_SHIFT)
	$(call run_stage,IN_ODB=$< OUT_ODB=$@ REPORT_DIR=$(PNR_REPORTS) SDC_FILE=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) \
	  ROUTE_DRC=$(PNR_REPORTS)/route_drc.rpt $(OPENROAD) -no_splash -exit flow/eco.tcl,9_eco)

# A second round starts from the extraction of the first one's routing, which moved launch flop delays by up to
# 34 ps where the first round's buffers took load off a net (run route 15: hold -4.3 ps at FF after a repair to
# 8 ps). It routes again only where it changes the layout.
$(PNR_DIR)/9_eco_2.odb: $(PNR_DIR)/9_eco.odb flow/eco.tcl flow/eco_route.tcl $(SDC_FUNC) $(SDC_SHIFT)
	$(call run_stage,IN_ODB=$< OUT_ODB=$@ REPORT_DIR=$(PNR_REPORTS)/eco_2 SDC_FILE=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) \
	  ROUTE_DRC=$(PNR_REPORTS)/eco_drc.rpt $(OPENROAD) -no_splash -exit flow/eco.tcl,9_eco_2)

# A third round repairs what the second one's new nets did once routed and extracted. In run route 19 a slew
# buffer of the second round took load off engine.tap_l1_row[216], and its path to engine.row_l1[216] read
# +5.0 ps of hold at FF after extraction against at least +8.06 ps in the round's own estimate. Where the second
# round leaves nothing to repair, this one changes nothing and keeps the routing.
$(PNR_DIR)/9_eco_3.odb: $(PNR_DIR)/9_eco_2.odb flow/eco.tcl flow/eco_route.tcl $(SDC_FUNC) $(SDC_SHIFT)
	$(call run_stage,IN_ODB=$< OUT_ODB=$@ REPORT_DIR=$(PNR_REPORTS)/eco_3 SDC_FILE=$(SDC_FUNC) SDC_SHIFT=$(SDC_SHIFT) \
	  ROUTE_DRC=$(PNR_REPORTS)/eco_2/eco_drc.rpt $(OPENROAD) -no_splash -exit flow/eco.tcl,9_eco_3)

$(PNR_DIR)/10_final.odb $(PNR_DIR)/10_final.gds &: $(PNR_DIR)/9_eco_3.odb flow/finish.tcl $(PLATFORM_FILES)
	$(call run_stage,IN_ODB=$< OUT_ODB=$(PNR_DIR)/10_final.odb OUT_DEF=$(PNR_DIR)/10_final.def \
	  OUT_GDS=$(PNR_DIR)/10_final.gds OUT_SPEF=$(PNR_DIR)/10_final.spef REPORT_DIR=$(PNR_REPORTS) \
	  SDC_FILE=$(SDC_FUNC) QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit flow/finish.tcl,10_final)

.PHONY: cts route eco final
