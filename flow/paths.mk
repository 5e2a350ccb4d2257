include flow/settings.mk

# Worst paths by group on a final database. The inputs are variables, so the same target reports on another
# run's layout: make paths PATHS_ODB=... PATHS_SPEF=... PATHS_REPORTS=...
# The layout files are no prerequisites, so make never rebuilds them for this report.
PATHS_ODB ?= $(PNR_DIR)/10_final.odb
PATHS_SPEF ?= $(PNR_DIR)/10_final.spef
PATHS_REPORTS ?= $(PNR_DIR)/reports
PATHS_SCENES := func:slow func:fast shift:slow shift:fast

# One OpenROAD session per scene, all four at once, then the table from their files.
paths:
	@mkdir -p $(PATHS_REPORTS)
	@pids=; \
	for scene in $(PATHS_SCENES); do \
	  mode=$${scene%:*}; corner=$${scene#*:}; \
	  rm -f $(PATHS_REPORTS)/paths_$${mode}_$$corner.txt; \
	  IN_ODB=$(PATHS_ODB) SPEF=$(PATHS_SPEF) REPORT_DIR=$(PATHS_REPORTS) MODE=$$mode CORNER=$$corner \
	    $(OPENROAD) -no_splash -exit flow/report_paths.tcl > $(PATHS_REPORTS)/paths_$${mode}_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for scene in $(PATHS_SCENES); do \
	  log=$(PATHS_REPORTS)/paths_$${scene%:*}_$${scene#*:}.log; \
	  grep -h '^report_paths: ' $$log || { echo "report_paths: no verdict in $$log"; failed=1; }; \
	done; \
	test $$failed -eq 0
	@REPORT_DIR=$(PATHS_REPORTS) $(OPENROAD) -no_splash -exit flow/report_paths.tcl > $(PATHS_REPORTS)/paths.log 2>&1 \
	  || { cat $(PATHS_REPORTS)/paths.log; exit 1; }
	@cat $(PATHS_REPORTS)/paths.txt
	@grep -h '^report_paths: ' $(PATHS_REPORTS)/paths.log

.PHONY: paths
