FORMAL_DIR := $(BUILD)/formal

# the core acknowledge raised with the synchronized request, before the reply is written
$(FORMAL_DIR)/core_regs_mutant.sv: rtl/core_regs.sv
	mkdir -p $(FORMAL_DIR)
	test $$(grep -c 'core_ack <= request_seen && (core_ack || decoded);' $<) -eq 1
	sed -e 's/core_ack <= request_seen && (core_ack || decoded);/core_ack <= request_seen;/' $< > $@

# the L3 row also loaded on the merge-partner reads of L2 and L1
$(FORMAL_DIR)/update_engine_mutant.sv: rtl/update_engine.sv
	mkdir -p $(FORMAL_DIR)
	test $$(grep -c '^module update_engine$$' $<) -eq 1
	test $$(grep -c '(partner_read && access.level == LVL_L3)' $<) -eq 1
	sed -e 's/^module update_engine$$/module update_engine_mutant/' \
	  -e "s/(partner_read \&\& access.level == LVL_L3)/(partner_read \&\& 1'b1)/" $< > $@

# the L3 row no longer loaded by a probe, which the miter must refute
$(FORMAL_DIR)/update_engine_unloaded.sv: rtl/update_engine.sv
	mkdir -p $(FORMAL_DIR)
	test $$(grep -c '^module update_engine$$' $<) -eq 1
	test $$(grep -c 'if ((probing && cap_l3) || (partner_read && access.level == LVL_L3))' $<) -eq 1
	sed -e 's/^module update_engine$$/module update_engine_mutant/' \
	  -e 's/if ((probing \&\& cap_l3) || (partner_read \&\& access.level == LVL_L3))/if (partner_read \&\& access.level == LVL_L3)/' $< > $@

# The mutant task must fail, so its status is inverted.
formal-handshake: $(FORMAL_DIR)/core_regs_mutant.sv
	sby -f -d $(FORMAL_DIR)/handshake tests/formal/handshake_premise.sby prove
	! sby -f -d $(FORMAL_DIR)/handshake_mutant tests/formal/handshake_premise.sby mutant > $(FORMAL_DIR)/handshake_mutant.log
	grep -q 'DONE (FAIL' $(FORMAL_DIR)/handshake_mutant.log
	@echo "formal-handshake: premise proved, mutant refuted"

# The refute task must fail within minutes. The proof of the survivor has a time limit of an hour.
formal-row-l3: $(FORMAL_DIR)/update_engine_mutant.sv $(FORMAL_DIR)/update_engine_unloaded.sv
	! sby -f -d $(FORMAL_DIR)/engine_row_l3_refute tests/formal/engine_row_l3.sby refute > $(FORMAL_DIR)/engine_row_l3_refute.log
	grep -q 'DONE (FAIL' $(FORMAL_DIR)/engine_row_l3_refute.log
	sby -f -d $(FORMAL_DIR)/engine_row_l3 tests/formal/engine_row_l3.sby prove

formal: formal-handshake formal-row-l3

.PHONY: formal formal-handshake formal-row-l3
