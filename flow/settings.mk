ifndef SETTINGS_MK
SETTINGS_MK := 1

ifndef FLOW_HOME
$(error FLOW_HOME is not set; it must point at the OpenROAD flow scripts that hold platforms/asap7)
endif

BUILD ?= build
DESIGN := sheema_rst
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad
KLAYOUT ?= klayout

# reduced stack
PLATFORM_BUILD := $(BUILD)/platform
TECH_LEF := $(PLATFORM_BUILD)/asap7_tech_m7.lef
PLATFORM_FILES := $(TECH_LEF) $(PLATFORM_BUILD)/setRC.tcl $(PLATFORM_BUILD)/make_tracks.tcl $(PLATFORM_BUILD)/asap7_m7.lyt

# synthesis
SYNTH_DIR := $(BUILD)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
ifeq ($(strip $(RTL_FILES)),)
$(error design.json lists no RTL files)
endif

# placement and routing
PNR_DIR := $(BUILD)/pnr
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc

endif
