FORMAL_DIR := $(BUILD)/formal

# the core acknowledge raised with the synchronized request, before the reply is written
$(FORMAL_DIR)/core_regs_mutant.sv: rtl/core_regs.sv
	mkdir -p $(FORMAL_DIR)
	test $$(grep -c 'core_ack <= request_seen && (core_ack || decoded);' $<) -eq 1
	sed -e 's/core_ack <= request_seen && (core_ack || decoded);/core_ack <= request_seen;/' $< > $@

# The mutant task must fail, so its status is inverted.
formal-handshake: $(FORMAL_DIR)/core_regs_mutant.sv
	sby -f -d $(FORMAL_DIR)/handshake tests/formal/handshake_premise.sby prove
	! sby -f -d $(FORMAL_DIR)/handshake tests/formal/handshake_premise.sby mutant > $(FORMAL_DIR)/handshake_mutant.log
	grep -q 'DONE (FAIL' $(FORMAL_DIR)/handshake_mutant.log
	@echo "formal-handshake: premise proved, mutant refuted"

formal: formal-handshake

.PHONY: formal formal-handshake
