include flow/settings.mk

# Release 1.1 (guard ranges) is an ECO on release 1.0's final database. Release 1.0's sources stay as they
# are, and the change is a set of patches that are applied, in name order, to a copy under the build folder.
ECO_DIR := $(BUILD)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := design.json Makefile constraints eco flow model models rtl tb tests
ECO_STAMP := $(ECO_SRC)/.patched
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_NETLIST := $(ECO_DIR)/synth/$(DESIGN).v

eco-src: $(ECO_STAMP) $(ECO_DESIGN)

$(ECO_STAMP): $(ECO_PATCHES) $(shell find $(filter-out design.json Makefile,$(ECO_COPIED)) -type f 2>/dev/null) design.json Makefile
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r $(ECO_COPIED) $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	touch $@

# Sign-off runs the bench from the project's root, so the copy's design.json is written again with every
# source path under the copy, and the bench reads the copy's vectors.
$(ECO_DESIGN): $(ECO_STAMP) eco/design_paths.py
	$(PYTHON) eco/design_paths.py $(ECO_SRC)/design.json $(ECO_SRC) > $@

# synthesis of the patched RTL, from inside the copy, for the equivalence proof of the ECO
eco-synth: $(ECO_NETLIST)

$(ECO_NETLIST): $(ECO_STAMP)
	mkdir -p $(ECO_DIR)/synth
	cd $(ECO_SRC) && TMPDIR=/tmp SYNTH_PASS=final BUILD=.. $(YOSYS) -c flow/synth.tcl -l ../synth/synth.log > /dev/null

# the patched bench, model tests and vectors, run inside the copy
eco-bench: $(ECO_STAMP)
	$(MAKE) --no-print-directory -C $(ECO_SRC) bench BUILD=build

.PHONY: eco-src eco-synth eco-bench

# the ECO's layout stage
include eco/layout.mk

ECO_ODB := $(ECO_DIR)/pnr/11_guard.odb
ECO_GDS := $(ECO_DIR)/pnr/11_guard.gds
ECO_SPEF := $(ECO_DIR)/pnr/11_guard.spef
ECO_DEF := $(ECO_DIR)/pnr/11_guard.def
ECO_CONFIG := signoff/sheema_rst_guard.toml

# Release 1.1's sign-off: the command with the ECO's configuration and the project's own checks, run on the ECO's
# database by the steps of release 1.0's sign-off with their inputs named again.
ECO_CHECKS := SIGNOFF_CONFIG=$(ECO_CONFIG) SIGNOFF_OUT=$(BUILD)/signoff/sheema_rst_guard \
  SIGNOFF_DIR=$(ECO_DIR)/signoff_checks FINAL_ODB=$(ECO_ODB) FINAL_GDS=$(ECO_GDS) FINAL_SPEF=$(ECO_SPEF) \
  CHECK_ODB=$(ECO_ODB) CHECK_GDS=$(ECO_GDS) CHECKS_DIR=$(ECO_DIR)/checks
ECO_VIEWS := HANDOFF_ODB=$(ECO_ODB) HANDOFF_DEF=$(ECO_DEF) HANDOFF_GDS=$(ECO_GDS) HANDOFF_SPEF=$(ECO_SPEF) \
  VIEWS_DIR=$(ECO_DIR)/views VIEWS_WORK=$(ECO_DIR)/views_work VIEWS_CHECKS=$(ECO_DIR)/views_checks
ECO_SIGNOFF_STEPS := signoff-run feed-points check-clock check-ir eco-four-state scan-shift slvt gds-layers \
  eco-check-floorplan eco-views-check

signoff: eco-src $(ECO_NETLIST) $(ECO_ODB) $(ECO_GDS)
	@mkdir -p $(ECO_DIR)/signoff_checks
	@passed=0; failed=0; \
	for step in $(ECO_SIGNOFF_STEPS); do \
	  if $(MAKE) --no-print-directory $$step $(ECO_CHECKS); then \
	    echo "signoff: $$step passed"; passed=$$((passed + 1)); \
	  else \
	    echo "signoff: $$step FAILED"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The four-state run reads design.json from where it runs, so it runs inside the copy.
eco-four-state: $(ECO_STAMP)
	cd $(ECO_SRC) && $(PYTHON) tests/four_state/run.py --build build/checks/four_state

eco-check-floorplan: $(ECO_ODB)
	$(OPENROAD) -python -exit flow/check_floorplan.py $(PNR_DIR) $(ECO_ODB)

# hand-off views of release 1.1, from the ECO's database
eco-views: $(ECO_ODB)
	$(MAKE) --no-print-directory views $(ECO_VIEWS)

eco-views-check: $(ECO_ODB)
	$(MAKE) --no-print-directory views-check $(ECO_VIEWS)

.PHONY: signoff eco-four-state eco-check-floorplan eco-views eco-views-check
