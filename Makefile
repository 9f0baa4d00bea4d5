SHELL := /bin/bash
TOP := quagga_lsc
THREADS := 8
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
STAMPS := $(BUILD)/stamps
FINAL := $(BUILD)/final

include tools/tools.mk

.PHONY: all views synth floorplan place clock route final gds report-place early check-floorplan check-skew check-scan signoff base-signoff clean FORCE
.DELETE_ON_ERROR:

all: place

# INPUT STAMPS
# A stage depends on the stamp of its inputs, not on the inputs themselves.
# The stamp holds their SHA-256 sums and is rewritten only when a sum
# changes, so a file whose date alone is new (a checkout, a touch, a stage
# that wrote the same database again) redoes nothing after it. Each make
# writes its own temporary file, since the sign-off targets run side by side.
.SECONDEXPANSION:
$(STAMPS)/%.sha256: $$(inputs_$$*) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$$$$$; sha256sum $(inputs_$*) > $$new && echo '$(command_$*)' | sha256sum >> $$new && \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

FORCE:

# SRAM VIEWS
# The Liberty copies lose the 0.04 ns slew limit of the address and mask
# pins, which no cell meets, and the SDC sets the limit instead. The LEF copies
# give every input pin a gate area of 0.06 um2, just under one minimum
# transistor, so that antenna repair protects it (integration notes, Macros).
views: $(SRAM_VIEWS)

$(VIEWS)/%.lib: $(SRAM_DIR)/lib/%_TT_1p8V_25C.lib
	@mkdir -p $(@D)
	sed '/max_transition *: *0\.04 *;/d' $< > $@

$(VIEWS)/%.lef: $(SRAM_DIR)/lef/%.lef
	@mkdir -p $(@D)
	sed '/DIRECTION INPUT ;/a\      ANTENNAGATEAREA 0.06 ;' $< > $@

# SYNTHESIS
synth: $(NETLIST)

inputs_synth = $(RTL_FILES) $(SDC) $(SRAM_VIEWS) flow/settings.tcl tools/synth.tcl
command_synth = $(RUN_SYNTHESIS)

$(NETLIST): $(STAMPS)/synth.sha256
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

# Stage name, the database it reads (or the netlist) and its script.
define stage_inputs
inputs_$(1) = $(2) $(3) $(FLOW_COMMON)
command_$(1) = $$(LAYOUT_ENV) $$(RUN_LAYOUT) $(3)
$$(BUILD)/$(1).odb: $$(STAMPS)/$(1).sha256
endef

$(eval $(call stage_inputs,1_floorplan,$(NETLIST) flow/quagga_lsc.pins,flow/floorplan.tcl))
$(eval $(call stage_inputs,2_scan,$(BUILD)/1_floorplan.odb,flow/scan_swap.tcl))
$(eval $(call stage_inputs,3_global,$(BUILD)/2_scan.odb,flow/global_place.tcl))
$(eval $(call stage_inputs,4_stitch,$(BUILD)/3_global.odb,flow/scan_stitch.tcl))
$(eval $(call stage_inputs,5_place,$(BUILD)/4_stitch.odb flow/reset_branch.tcl,flow/detail_place.tcl))
$(eval $(call stage_inputs,6_clock,$(BUILD)/5_place.odb,flow/clock_tree.tcl))
$(eval $(call stage_inputs,7_repair,$(BUILD)/6_clock.odb,flow/clock_repair.tcl))
$(eval $(call stage_inputs,8_groute,$(BUILD)/7_repair.odb,flow/global_route.tcl))
$(eval $(call stage_inputs,9_antenna,$(BUILD)/8_groute.odb,flow/antenna.tcl))
$(eval $(call stage_inputs,10_route,$(BUILD)/9_antenna.odb,flow/detail_route.tcl))
$(eval $(call stage_inputs,11_fill,$(BUILD)/10_route.odb,flow/fill.tcl))
$(eval $(call stage_inputs,12_eco,$(BUILD)/11_fill.odb,flow/eco.tcl))

floorplan: $(BUILD)/1_floorplan.odb
place: $(BUILD)/5_place.odb
clock: $(BUILD)/7_repair.odb
route: $(BUILD)/11_fill.odb

$(BUILD)/1_floorplan.odb:
	$(call layout_stage,flow/floorplan.tcl,1_floorplan)

$(BUILD)/2_scan.odb:
	$(call layout_stage,flow/scan_swap.tcl,2_scan)

$(BUILD)/3_global.odb:
	$(call layout_stage,flow/global_place.tcl,3_global)

$(BUILD)/4_stitch.odb:
	$(call layout_stage,flow/scan_stitch.tcl,4_stitch)

$(BUILD)/5_place.odb $(BUILD)/5_place.def &:
	$(call layout_stage,flow/detail_place.tcl,5_place)

$(BUILD)/6_clock.odb:
	$(call layout_stage,flow/clock_tree.tcl,6_clock)

$(BUILD)/7_repair.odb:
	$(call layout_stage,flow/clock_repair.tcl,7_repair)

$(BUILD)/8_groute.odb:
	$(call layout_stage,flow/global_route.tcl,8_groute)

$(BUILD)/9_antenna.odb:
	$(call layout_stage,flow/antenna.tcl,9_antenna)

$(BUILD)/10_route.odb:
	$(call layout_stage,flow/detail_route.tcl,10_route)

$(BUILD)/11_fill.odb:
	$(call layout_stage,flow/fill.tcl,11_fill)

# ECO
# The last violations are mended on the routed database. With nothing to
# mend, the stage copies the routed database unchanged.
$(BUILD)/12_eco.odb:
	$(call layout_stage,flow/eco.tcl,12_eco)

# FINAL VIEWS
# The DEF, the netlist and each corner's SPEF of the routed block.
inputs_final = $(BUILD)/12_eco.odb flow/write_final.tcl $(FLOW_COMMON)
command_final = $(LAYOUT_ENV) $(RUN_LAYOUT) flow/write_final.tcl

final: $(FINAL)/$(TOP).def

$(FINAL)/$(TOP).def $(FINAL)/$(TOP).v &: $(STAMPS)/final.sha256
	@mkdir -p $(FINAL)
	$(call layout_stage,flow/write_final.tcl,final)

# GDS
# KLayout streams the DEF with the cells' and SRAMs' own layouts. Pin
# shapes are copied from datatype 16 to 20, or the wires of the chip's top
# level can stop short of them.
PYTHON_EXE ?= /opt/eda/bin/python
CELL_GDS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds
SRAM_GDS := $(foreach sram,$(SRAMS),$(SRAM_DIR)/gds/$(sram).gds)
TECH_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef
LAYER_TECH := $(FLOW_HOME)/platforms/sky130hd/sky130hd.lyt
SRAM_LEFS := $(foreach sram,$(SRAMS),$(VIEWS)/$(sram).lef)
inputs_gds = $(FINAL)/$(TOP).def flow/merge_gds.py $(SRAM_LEFS)
command_gds = $(PYTHON_EXE) flow/merge_gds.py --tech $(LAYER_TECH) --lef $(TECH_LEF) $(CELL_LEF) $(SRAM_LEFS) --gds $(CELL_GDS) $(SRAM_GDS)

gds: $(FINAL)/$(TOP).gds $(FINAL)/$(TOP).png

$(FINAL)/$(TOP).gds: $(STAMPS)/gds.sha256
	$(command_gds) --top $(TOP) --def $(FINAL)/$(TOP).def --out $@ > $(BUILD)/gds.log 2>&1 || (tail -20 $(BUILD)/gds.log; exit 1)

# LAYOUT PICTURE
inputs_picture = $(FINAL)/$(TOP).def flow/layout_image.tcl
command_picture = QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/layout_image.tcl

$(FINAL)/$(TOP).png: $(STAMPS)/picture.sha256
	FINAL_DEF=$(FINAL)/$(TOP).def IMAGE=$@ $(command_picture) > $(BUILD)/picture.log 2>&1 || (tail -20 $(BUILD)/picture.log; exit 1)

report-place: $(BUILD)/5_place.odb flow/report_place.tcl
	$(call layout_stage,flow/report_place.tcl,report_place)
	cat $(BUILD)/report_place.log | grep -E "^(worst|tns|Design area)|overflow|Overflow" || true

# FLOORPLAN CHECK
# The pin order file and the supply feeds of the sign-off configuration are
# written from the floorplan settings, and must not have drifted from them.
# The case under tests/cases puts a scan pin below the northern 85% of the
# west edge, and the check must fail on it.
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --def $(BUILD)/5_place.def --chains $(BUILD)/scan_chains.txt \
	--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(foreach sram,$(SRAMS),--lef $(VIEWS)/$(sram).lef)

check-floorplan: $(BUILD)/5_place.def
	python3 flow/pin_order.py | diff -q - flow/quagga_lsc.pins
	python3 signoff/power_sources.py --check signoff/$(TOP).toml
	$(CHECK_FLOORPLAN)
	sed -f tests/cases/scan_pin_below_northern_share.sed flow/quagga_lsc.pins > $(BUILD)/scan_pin_below.pins
	! cmp -s flow/quagga_lsc.pins $(BUILD)/scan_pin_below.pins
	! $(CHECK_FLOORPLAN) --pins $(BUILD)/scan_pin_below.pins

# CLOCK SKEW CHECK
# Core-domain skew at every corner and the spread of the channel port flops,
# on the final layout with parasitics extracted by the kit's rules. The case
# under tests/cases sets the skew limit to 0, and the check must fail on it.
SKEW_CHECK = FINAL_DEF=$(FINAL)/$(TOP).def SPEF_DIR=$(BUILD)/skew openroad -no_splash -threads $(THREADS) -exit scripts/check_clock_skew.tcl

check-skew: $(FINAL)/$(TOP).def
	$(SKEW_CHECK) > $(BUILD)/skew.log 2>&1; status=$$?; grep -E "^(pass|FAIL)" $(BUILD)/skew.log; exit $$status
	! SKEW_LIMITS=tests/cases/clock_skew_limit_zero.tcl REUSE_SPEF=1 $(SKEW_CHECK) > $(BUILD)/skew_case.log 2>&1
	grep -q "^FAIL" $(BUILD)/skew_case.log

# SCAN SHIFT CHECK
# Every chain shifts a pattern from scan_in to scan_out in exactly its
# length at 25 MHz, on the final netlist. The case under tests/cases ties
# one scan input of chain 3 low in a copy, and the check must fail on it.
KIT_VERILOG := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SCAN_FILES = $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
	$(foreach sram,$(SRAMS),tb/models/$(sram).v) scripts/scan_shift_tb.sv
SCAN_LENGTHS = $(shell awk '{count[$$1]++} END {for (chain in count) printf "+length%s=%d ", chain, count[chain]}' $(BUILD)/scan_chains.txt)

check-scan: $(FINAL)/$(TOP).v
	@mkdir -p $(BUILD)/scan
	$(RUN_SCAN_SHIFT) $(SCAN_FILES) $(FINAL)/$(TOP).v --top scan_shift_tb $(SCAN_LENGTHS) > $(BUILD)/scan/shift.log 2>&1; \
	    status=$$?; grep "^scan:" $(BUILD)/scan/shift.log; exit $$status
	sed -f tests/cases/scan_chain_cut.sed $(FINAL)/$(TOP).v > $(BUILD)/scan/cut.v
	! cmp -s $(FINAL)/$(TOP).v $(BUILD)/scan/cut.v
	! $(RUN_SCAN_SHIFT) $(SCAN_FILES) $(BUILD)/scan/cut.v --top scan_shift_tb $(SCAN_LENGTHS) > $(BUILD)/scan/cut.log 2>&1
	grep -q "chains do not shift" $(BUILD)/scan/cut.log

# SIGN-OFF
# Rebuilds release 1.3's final database in a tree of the release commit,
# applies the link reset mend to it as a metal-only change, and runs the
# sign-off of the block that goes into the chip with the project's own checks.
# The revisions of releases 1.0 to 1.3 are signed off at the release commit,
# and the 100 MHz grade with make fast-signoff. Every step runs, and the
# target fails if any of them failed. The sign-off command stays off the line
# of the recursive make, so that make -n does not start it.
# SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_CORES ?= 7
SIGNOFF_JOBS = -j $(SIGNOFF_CORES)
SIGNOFF_TARGETS := link-signoff

signoff:
	$(MAKE) --no-print-directory link-synth link
	$(MAKE) --no-print-directory -k $(SIGNOFF_TARGETS)

base-signoff: gds
	@failed=0; \
	signoff run signoff/$(TOP).toml $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) --no-print-directory -k check-floorplan check-skew check-scan check-four-state || failed=1; \
	exit $$failed

# EARLY SIGN-OFF
early: $(BUILD)/5_place.def
	signoff run signoff/$(TOP).toml --early $(BUILD)/5_place.def

clean:
	rm -rf $(BUILD)

include checks.mk
include eco/strip/strip.mk
include eco/mask/mask.mk
include eco/spare/spare.mk
include eco/metal/metal.mk
include eco/link/link.mk
include flow/views.mk
include reports.mk
include fast/fast.mk
