include flow/settings.mk

CHECKS_DIR := $(BUILD)/checks
CHECK_ODB ?= $(PNR_DIR)/6_place.odb
CHECK_CHAINS ?= $(PNR_DIR)/reports/chains.txt
CHECK_GDS ?= $(PNR_DIR)/6_final.gds
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

four-state:
	$(PYTHON) tests/four_state/run.py --build $(CHECKS_DIR)/four_state

scan-shift: $(CHECK_ODB) $(CHECK_CHAINS)
	$(PYTHON) flow/check_scan.py --odb $(CHECK_ODB) --chains $(CHECK_CHAINS) --work $(CHECKS_DIR)/scan

slvt: $(CHECK_ODB)
	$(OPENROAD) -python -exit flow/check_slvt.py $(CHECK_ODB)

# The check needs the klayout module, which $(PYTHON_EXE) provides.
gds-layers: $(CHECK_GDS)
	@test -n "$(KLAYOUT_PYTHON)" || { echo "gds-layers: FAIL no Python with klayout, set PYTHON_EXE"; exit 1; }
	$(KLAYOUT_PYTHON) flow/check_gds_layers.py $(CHECK_GDS)

.PHONY: four-state scan-shift slvt gds-layers
