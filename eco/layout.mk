ECO_PNR := $(ECO_DIR)/pnr
ECO_REPORTS := $(ECO_PNR)/reports
ECO_LAYOUT := $(addprefix $(ECO_PNR)/11_guard,_placed.odb _routed.odb .odb .def .gds .spef)
ECO_THREADS ?= 6
# flow/eco_route.tcl asks for 12 threads, so the router is held to these CPUs to keep the stage within 8 threads
ECO_ROUTE_CPUS ?= 0-7

# guard-range change on release 1.0's final database
eco-layout: $(ECO_LAYOUT)

# The SPEF and DEF of release 1.0 are written with its database.
$(ECO_LAYOUT) &: $(PNR_DIR)/10_final.odb eco/guard_eco.py flow/eco_route.tcl flow/finish.tcl flow/settings.tcl \
  $(SDC_FUNC) $(PLATFORM_FILES)
	mkdir -p $(ECO_REPORTS)
	IN_ODB=$(PNR_DIR)/10_final.odb IN_SPEF=$(PNR_DIR)/10_final.spef IN_DEF=$(PNR_DIR)/10_final.def \
	  OUT_ODB=$(ECO_PNR)/11_guard.odb OUT_DEF=$(ECO_PNR)/11_guard.def OUT_GDS=$(ECO_PNR)/11_guard.gds \
	  OUT_SPEF=$(ECO_PNR)/11_guard.spef REPORT_DIR=$(ECO_REPORTS) SDC_FILE=$(SDC_FUNC) THREADS=$(ECO_THREADS) \
	  ROUTE_CPUS=$(ECO_ROUTE_CPUS) $(OPENROAD) -python -exit -threads $(ECO_THREADS) eco/guard_eco.py \
	  > $(ECO_REPORTS)/guard_eco.log 2>&1 || { tail -30 $(ECO_REPORTS)/guard_eco.log; exit 1; }
	grep '^guard_eco: ' $(ECO_REPORTS)/guard_eco.log

# changed paths before and after, one session a layout and corner
ECO_PATH_RUNS := before:slow before:fast after:slow after:fast

eco-paths: $(PNR_DIR)/10_final.odb $(ECO_PNR)/11_guard.odb eco/guard_paths.tcl
	@mkdir -p $(ECO_REPORTS)
	@pids=; \
	for run in $(ECO_PATH_RUNS); do \
	  layout=$${run%:*}; corner=$${run#*:}; \
	  if [ $$layout = before ]; then odb=$(PNR_DIR)/10_final.odb; spef=$(PNR_DIR)/10_final.spef; \
	  else odb=$(ECO_PNR)/11_guard.odb; spef=$(ECO_PNR)/11_guard.spef; fi; \
	  IN_ODB=$$odb SPEF=$$spef LAYOUT=$$layout CORNER=$$corner REPORT_DIR=$(ECO_REPORTS) SDC_FILE=$(SDC_FUNC) \
	    $(OPENROAD) -no_splash -threads 1 -exit eco/guard_paths.tcl \
	    > $(ECO_REPORTS)/guard_paths_$${layout}_$$corner.log 2>&1 & \
	  pids="$$pids $$!"; \
	done; \
	failed=0; \
	for pid in $$pids; do wait $$pid || failed=1; done; \
	for run in $(ECO_PATH_RUNS); do \
	  grep -h '^guard_paths: ' $(ECO_REPORTS)/guard_paths_$${run%:*}_$${run#*:}.log || failed=1; \
	done; \
	test $$failed -eq 0
	@REPORT_DIR=$(ECO_REPORTS) $(OPENROAD) -no_splash -exit eco/guard_paths.tcl > $(ECO_REPORTS)/guard_paths.log 2>&1 \
	  || { cat $(ECO_REPORTS)/guard_paths.log; exit 1; }
	@cat $(ECO_REPORTS)/guard_paths.txt

# layer and cell differences of the two GDS files
eco-gds-diff: $(ECO_REPORTS)/gds_diff.txt

$(ECO_REPORTS)/gds_diff.txt: $(PNR_DIR)/10_final.gds $(ECO_PNR)/11_guard.gds eco/gds_diff.py
	@test -n "$(PYTHON_EXE)" || { echo "eco-gds-diff: no Python with klayout, set PYTHON_EXE"; exit 1; }
	mkdir -p $(ECO_REPORTS)
	$(PYTHON_EXE) eco/gds_diff.py $(PNR_DIR)/10_final.gds $(ECO_PNR)/11_guard.gds --report $@.partial
	mv $@.partial $@

.PHONY: eco-layout eco-paths eco-gds-diff
