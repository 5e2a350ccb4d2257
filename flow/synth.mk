include flow/settings.mk

platform: $(PLATFORM_FILES)

$(PLATFORM_FILES) &: flow/reduce_stack.py
	$(PYTHON) flow/reduce_stack.py --platform $(PLATFORM_DIR) --out $(PLATFORM_BUILD)

# ABC makes its scratch folders under TMPDIR, and a stale TMPDIR stops it.
SYNTH_ENV := TMPDIR=/tmp

synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) design.json flow/synth.tcl flow/settings.tcl
	mkdir -p $(SYNTH_DIR)
	$(SYNTH_ENV) SYNTH_PASS=final $(YOSYS) -c flow/synth.tcl -l $(SYNTH_DIR)/synth.log > /dev/null

synth-units: $(SYNTH_DIR)/units/stat.txt

$(SYNTH_DIR)/units/stat.txt: $(RTL_FILES) design.json flow/synth.tcl flow/settings.tcl
	mkdir -p $(SYNTH_DIR)/units
	$(SYNTH_ENV) SYNTH_PASS=units $(YOSYS) -c flow/synth.tcl -l $(SYNTH_DIR)/units/synth.log > /dev/null

.PHONY: platform synth synth-units
