MURPHI_DIR ?= model/murphi
MURPHI_MODELS := $(wildcard $(MURPHI_DIR)/*.m)
MURPHI_BUILD := $(BUILD)/murphi
MURPHI_VERIFIERS := $(patsubst $(MURPHI_DIR)/%.m,$(MURPHI_BUILD)/%,$(MURPHI_MODELS))

RUMUR ?= rumur
MURPHI_THREADS ?= 1

$(MURPHI_VERIFIERS:%=%.c): $(MURPHI_BUILD)/%.c: $(MURPHI_DIR)/%.m
	@mkdir -p $(@D)
	$(RUMUR) --threads $(MURPHI_THREADS) --output $@ $<

$(MURPHI_VERIFIERS): $(MURPHI_BUILD)/%: $(MURPHI_BUILD)/%.c
	cc -O2 -mcx16 -o $@ $< -lpthread

MURPHI_SECONDS ?= 300

# every verifier runs on each call; a model that fails, times out or prints no verdict fails the target
model: $(MURPHI_VERIFIERS)
	@test -n "$(MURPHI_MODELS)" || { echo "model: no models in $(MURPHI_DIR)"; exit 1; }
	@failed=0; \
	for verifier in $(MURPHI_VERIFIERS); do \
	  log=$$verifier.log; \
	  start=$$(date +%s); \
	  timeout $(MURPHI_SECONDS) $$verifier > $$log 2>&1; \
	  status=$$?; \
	  seconds=$$(( $$(date +%s) - start )); \
	  states=$$(grep -o '[0-9]* states, [0-9]* rules fired' $$log | tail -1); \
	  if [ $$status -eq 0 ] && grep -q 'No error found' $$log; then \
	    echo "model $$(basename $$verifier): pass, $$states, $${seconds} s"; \
	  else \
	    echo "model $$(basename $$verifier): FAIL (exit $$status, $${seconds} s), see $$log"; \
	    failed=$$((failed + 1)); \
	  fi; \
	done; \
	test $$failed -eq 0

.PHONY: model
