SHELL := /bin/bash
TOP := quagga_lsc
THREADS := 6
BUILD := build/flow
SYNTH_DIR := $(BUILD)/synth
VIEWS := $(BUILD)/views

export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow
export THREADS
export FLOW_BUILD := $(BUILD)

RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC := constraints/func.sdc constraints/shift.sdc constraints/common.sdc
SRAMS := sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_8x1024_8
SRAM_VIEWS := $(foreach sram,$(SRAMS),$(VIEWS)/$(sram).lib $(VIEWS)/$(sram).lef)
SRAM_DIR := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
NETLIST := $(SYNTH_DIR)/$(TOP).v

include tools/tools.mk

.PHONY: all views synth floorplan place report-place early check-floorplan clean
.DELETE_ON_ERROR:

all: place

# SRAM VIEWS
# The Liberty copies lose the 0.04 ns slew limit of the address and mask
# pins, which no cell meets, and the SDC sets the limit instead. The LEF copies
# give every input pin a gate area, so that antenna repair protects it.
views: $(SRAM_VIEWS)

$(VIEWS)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(VIEWS)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# SYNTHESIS
synth: $(NETLIST)

$(NETLIST): $(RTL_FILES) $(SDC) $(SRAM_VIEWS) flow/settings.tcl tools/synth.tcl
	@mkdir -p $(SYNTH_DIR)
	RTL_FILES="$(RTL_FILES)" SYNTH_DIR=$(SYNTH_DIR) $(RUN_SYNTHESIS) 2>&1 | tee $(SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0

# LAYOUT
# Each stage reads the database of the one before it, so make restarts
# from the first stage whose script, settings or input changed.
LAYOUT_ENV = NETLIST=$(NETLIST) LAYOUT_HOOKS=$(LAYOUT_HOOKS)
FLOW_COMMON := flow/setup.tcl flow/settings.tcl $(SDC) $(LAYOUT_HOOKS)

define layout_stage
	$(LAYOUT_ENV) $(RUN_LAYOUT) $(1) > $(BUILD)/$(2).log 2>&1 || (tail -20 $(BUILD)/$(2).log; exit 1)
endef

floorplan: $(BUILD)/1_floorplan.odb
place: $(BUILD)/5_place.odb

$(BUILD)/1_floorplan.odb: $(NETLIST) flow/floorplan.tcl flow/quagga_lsc.pins $(FLOW_COMMON)
	$(call layout_stage,flow/floorplan.tcl,1_floorplan)

$(BUILD)/2_scan.odb: $(BUILD)/1_floorplan.odb flow/scan_swap.tcl $(FLOW_COMMON)
	$(call layout_stage,flow/scan_swap.tcl,2_scan)

$(BUILD)/3_global.odb: $(BUILD)/2_scan.odb flow/global_place.tcl $(FLOW_COMMON)
	$(call layout_stage,flow/global_place.tcl,3_global)

$(BUILD)/4_stitch.odb: $(BUILD)/3_global.odb flow/scan_stitch.tcl $(FLOW_COMMON)
	$(call layout_stage,flow/scan_stitch.tcl,4_stitch)

$(BUILD)/5_place.odb $(BUILD)/5_place.def &: $(BUILD)/4_stitch.odb flow/detail_place.tcl $(FLOW_COMMON)
	$(call layout_stage,flow/detail_place.tcl,5_place)

report-place: $(BUILD)/5_place.odb flow/report_place.tcl
	$(call layout_stage,flow/report_place.tcl,report_place)
	cat $(BUILD)/report_place.log | grep -E "^(worst|tns|Design area)|overflow|Overflow" || true

# FLOORPLAN CHECK
# The case under tests/cases puts a scan pin below the northern 85% of the
# west edge, and the check must fail on it.
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --def $(BUILD)/5_place.def --chains $(BUILD)/scan_chains.txt \
	--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(foreach sram,$(SRAMS),--lef $(VIEWS)/$(sram).lef)

check-floorplan: $(BUILD)/5_place.def
	$(CHECK_FLOORPLAN)
	! $(CHECK_FLOORPLAN) --pins tests/cases/scan_pin_below_northern_share.pins

# EARLY SIGN-OFF
early: $(BUILD)/5_place.def
	signoff run signoff/$(TOP).toml --early $(BUILD)/5_place.def

clean:
	rm -rf $(BUILD)

include checks.mk
