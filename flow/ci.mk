include flow/settings.mk

CI_DIR := $(BUILD)/ci
CI_ODB := $(PNR_DIR)/6_place.odb
SIGNOFF_CONFIG := signoff/sheema_rst.toml

# checks of every landing, each judged on its own, with the plain count as the last line
CI_STEPS := ci-model ci-function ci-formal ci-placement ci-early ci-floorplan ci-guard-model ci-guard-function

ci:
	@mkdir -p $(CI_DIR)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  if $(MAKE) --no-print-directory $$step; then \
	    echo "ci: $$step passed"; passed=$$((passed + 1)); \
	  else \
	    echo "ci: $$step FAILED"; failed=$$((failed + 1)); \
	  fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	$(PYTHON) -m pytest -q model/test_model.py

# Release 1.0's sources are frozen, so its bench runs as a guard against a changed tool, and mutants and coverage
# are judged on the patched copy of release 1.1, whose sources are the ones that change.
ci-function:
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --only lock,design,bench --out $(CI_DIR)/function

ci-guard-model: eco-src
	cd $(BUILD)/eco/src && $(PYTHON) -m pytest -q -p no:cacheprovider model/test_model.py

ci-guard-function: eco-src
	signoff run signoff/sheema_rst_guard.toml -D build=$(BUILD) --only lock,design,bench,mutants,coverage \
	  --out $(CI_DIR)/guard_function

# only the handshake proof, which takes seconds
ci-formal:
	$(MAKE) --no-print-directory formal-handshake

# A name that matches nothing only warns in the SDC reader, so the log is searched for it as well.
ci-placement: $(CI_ODB)
	@mkdir -p $(CI_DIR)
	for mode in func shift; do \
	  IN_ODB=$(CI_ODB) MODE=$$mode $(OPENROAD) -no_splash -exit flow/check_gp.tcl > $(CI_DIR)/check_gp_$$mode.log 2>&1; \
	  status=$$?; \
	  grep 'check_gp' $(CI_DIR)/check_gp_$$mode.log; \
	  if grep -E 'STA-[0-9]+\].*(not found|matches nothing)' $(CI_DIR)/check_gp_$$mode.log; then status=1; fi; \
	  test $$status -eq 0 || exit 1; \
	done

ci-early: $(CI_ODB)
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD) --early $(CI_ODB) --out $(CI_DIR)/early

ci-floorplan: $(CI_ODB)
	$(OPENROAD) -python -exit flow/check_floorplan.py $(PNR_DIR) $(CI_ODB)

.PHONY: ci $(CI_STEPS)
