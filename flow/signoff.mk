include flow/settings.mk

SIGNOFF_CONFIG := signoff/sheema_rst.toml
SIGNOFF_JOBS ?= 8
# --record renews runs/signoff.csv from this run, after a change that moves the figures
SIGNOFF_FLAGS ?=
SIGNOFF_OUT := $(BUILD)/signoff/sheema_rst
SIGNOFF_DIR := $(BUILD)/signoff_checks
FINAL_ODB := $(PNR_DIR)/10_final.odb
FINAL_GDS := $(PNR_DIR)/10_final.gds
FINAL_SPEF := $(PNR_DIR)/10_final.spef

# Release 1.0's sign-off: the command and the project's own checks on its final database, each judged on its own,
# with the plain count as the last line. make signoff signs off release 1.1 (eco/eco.mk).
SIGNOFF_STEPS := signoff-run feed-points check-clock check-ir four-state scan-shift slvt gds-layers check-floorplan views-check

signoff-1.0: $(FINAL_ODB) $(FINAL_GDS)
	@mkdir -p $(SIGNOFF_DIR)
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step CHECK_ODB=$(FINAL_ODB) CHECK_GDS=$(FINAL_GDS); then \
	    echo "signoff: $$step passed"; passed=$$((passed + 1)); \
	  else \
	    echo "signoff: $$step FAILED"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The command exits 0 on SIGNOFF OPEN as well, so only the verdict line tells a signed-off design.
signoff-run: $(FINAL_ODB) $(FINAL_GDS)
	@mkdir -p $(SIGNOFF_DIR)
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --out $(SIGNOFF_OUT) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_DIR)/signoff_run.log 2>&1; \
	status=$$?; \
	tail -1 $(SIGNOFF_DIR)/signoff_run.log; \
	test $$status -eq 0 && tail -1 $(SIGNOFF_DIR)/signoff_run.log | grep -q '^SIGNOFF PASS'

# The configuration repeats the feed points that the power grid stage writes, and both must name the same points.
feed-points: $(PNR_DIR)/3_pdn.odb
	$(PYTHON) -c 'import sys, tomllib; \
	planned = tomllib.load(open(sys.argv[1], "rb"))["power"]["sources"]; \
	configured = tomllib.load(open(sys.argv[2], "rb"))["power"]["sources"]; \
	sys.exit(0 if planned == configured else "feed points in " + sys.argv[2] + " differ from " + sys.argv[1])' \
	  $(PNR_DIR)/feed_points.toml $(SIGNOFF_CONFIG)

check-clock: $(FINAL_ODB)
	@mkdir -p $(SIGNOFF_DIR)/clock
	@failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    IN_ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) MODE=$$mode CORNER=$$corner REPORT_DIR=$(SIGNOFF_DIR)/clock \
	      $(OPENROAD) -no_splash -exit flow/check_clock.tcl > $(SIGNOFF_DIR)/clock/check_clock_$${mode}_$$corner.log 2>&1 \
	      || failed=1; \
	    grep 'check_clock: ' $(SIGNOFF_DIR)/clock/check_clock_$${mode}_$$corner.log \
	      || { echo "check_clock: no verdict in $(SIGNOFF_DIR)/clock/check_clock_$${mode}_$$corner.log"; failed=1; }; \
	  done; \
	done; \
	for corner in SS FF; do \
	  IN_ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) MODE=func CORNER=$$corner REPORT_DIR=$(SIGNOFF_DIR)/clock \
	    $(OPENROAD) -no_splash -exit flow/clock_breakdown.tcl > $(SIGNOFF_DIR)/clock/clock_breakdown_$$corner.log 2>&1 \
	    || { echo "clock_breakdown: failed at $$corner, see $(SIGNOFF_DIR)/clock/clock_breakdown_$$corner.log"; failed=1; }; \
	done; \
	test $$failed -eq 0

# The drop is judged at the typical corner, as sign-off's ir check does, with the cell power of its power check,
# and at the slow corner of the statement of work's targets, with the cell power of the same workload activity
# computed from the SS libraries. At SS the project holds the drop to 2.7%, a tenth under the limit, because the
# macro power is an estimate.
IR_TT := INSTANCE_POWER=$(SIGNOFF_OUT)/power/instances.tsv
IR_SS := ACTIVITY=$(SIGNOFF_OUT)/activity/activity.tcl DROP_PCT=2.7

check-ir: $(FINAL_ODB) $(PNR_DIR)/3_pdn.odb
	@mkdir -p $(SIGNOFF_DIR)/ir
	@failed=0; \
	for corner in TT SS; do \
	  if [ $$corner = TT ]; then power="$(IR_TT)"; else power="$(IR_SS)"; fi; \
	  env $$power IN_ODB=$(FINAL_ODB) SPEF=$(FINAL_SPEF) CORNER=$$corner FEED_POINTS=$(PNR_DIR)/feed_points.toml \
	    LIMITS=signoff/sheema_rst.limits.toml REPORT_DIR=$(SIGNOFF_DIR)/ir PYTHON=$(PYTHON) \
	    $(OPENROAD) -no_splash -exit flow/check_ir.tcl > $(SIGNOFF_DIR)/ir/check_ir_$$corner.log 2>&1 || failed=1; \
	  grep 'check_ir: ' $(SIGNOFF_DIR)/ir/check_ir_$$corner.log \
	    || { echo "check_ir: no verdict in $(SIGNOFF_DIR)/ir/check_ir_$$corner.log"; failed=1; }; \
	done; \
	test $$failed -eq 0

.PHONY: signoff-1.0 signoff-run feed-points check-clock check-ir
