# CHANNEL MASK
# Release 1.1 adds the channel mask as a functional ECO on each revision's
# released final database. The RTL and bench of release 1.0 stay as they are:
# the patch is applied to a copy, and everything of release 1.1 is built from
# that copy.
MASK_BUILD := build/mask
MASK_SRC := $(MASK_BUILD)/src
MASK_SYNTH_DIR := $(MASK_BUILD)/synth
MASK_NETLIST := $(MASK_SYNTH_DIR)/$(TOP).v
MASK_PATCH := eco/mask/mask.patch
MASK_SOURCES := design.json $(wildcard rtl/*.sv tb/*.sv tb/*.f tb/models/*.v)
MASK_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(MASK_SRC)/design.json"))["files"]))')

.PHONY: mask-source mask-synth

mask-source: $(MASK_SRC)/design.json
mask-synth: $(MASK_NETLIST)

# PATCHED COPY
# The copy's design file names its files from the project's root, as the
# sign-off configurations of the mask revisions read it.
$(MASK_SRC)/design.json: $(MASK_SOURCES) $(MASK_PATCH) eco/mask/relocate.py
	rm -rf $(MASK_SRC) && mkdir -p $(MASK_SRC)
	cp --parents $(MASK_SOURCES) $(MASK_SRC)/
	cd $(MASK_SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(MASK_PATCH)
	python3 eco/mask/relocate.py $(MASK_SRC)

# SYNTHESIS
inputs_mask_synth = $(MASK_SOURCES) $(MASK_PATCH) $(SDC) $(SRAM_VIEWS) flow/settings.tcl tools/synth.tcl
command_mask_synth = $(RUN_SYNTHESIS)

$(MASK_NETLIST): SYNTH_DIR := $(MASK_SYNTH_DIR)
$(MASK_NETLIST): $(STAMPS)/mask_synth.sha256 $(MASK_SRC)/design.json
	@mkdir -p $(MASK_SYNTH_DIR)
	RTL_FILES="$(MASK_RTL_FILES)" SYNTH_DIR=$(MASK_SYNTH_DIR) $(RUN_SYNTHESIS) 2>&1 | tee $(MASK_SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0

# LAYOUT ECO
# Each revision's released final database is patched, repaired, routed,
# evened out and filled in a folder of its own, by the same scripts. While
# the release builds live elsewhere, MASK_BASE_START and MASK_STRIP_START
# can point at their final databases, with their SPEFs beside them.
MASK_BASE_START ?= $(FINAL)/$(TOP).odb
MASK_STRIP_START ?= $(STRIP_FINAL)/$(TOP).odb
MASK_CHAINS ?= $(BUILD)/scan_chains.txt

# The chain list is written with the stitched database.
$(BUILD)/scan_chains.txt: $(BUILD)/4_stitch.odb ;
MASK_REVISIONS := base strip
MASK_SCRIPTS := eco/mask/cones.py eco/mask/changed.txt

include tools/mask.mk

.PHONY: mask-base mask-strip mask-equivalence-base mask-equivalence-strip mask-area-base mask-area-strip

$(MASK_BUILD)/%/views/stamp: $(SRAM_VIEWS)
	@mkdir -p $(@D)
	cp $(SRAM_VIEWS) $(@D)/
	touch $@

# Revision name, its start database and the die bottom of its floorplan.
define mask_revision
MASK_$(1)_BUILD := $(MASK_BUILD)/$(1)
MASK_$(1)_ENV = FLOW_BUILD=$$(MASK_$(1)_BUILD) MASK_START=$(2) MASK_NETLIST=$(MASK_NETLIST) SCAN_CHAINS=$(MASK_CHAINS) \
	DIE_BOTTOM=$(3) LAYOUT_HOOKS=$(LAYOUT_HOOKS)
MASK_$(1)_COMMON = flow/setup.tcl flow/settings.tcl $(SDC) $(LAYOUT_HOOKS) $$(MASK_$(1)_BUILD)/views/stamp

mask-$(1): $$(MASK_$(1)_BUILD)/final/$(TOP).gds $$(MASK_$(1)_BUILD)/final/$(TOP).png

$$(MASK_$(1)_BUILD)/stamps/%.sha256: $$$$(mask_$(1)_inputs_$$$$*) FORCE
	@mkdir -p $$(@D)
	@new=$$@.$$$$$$$$$$$$$$$$; sha256sum $$(mask_$(1)_inputs_$$*) > $$$$new && echo '$$(mask_$(1)_command_$$*)' | sha256sum >> $$$$new && \
	    if cmp -s $$$$new $$@; then rm $$$$new; else mv $$$$new $$@; fi
endef

# Revision name, stage name, the files it reads and its script.
define mask_stage
mask_$(1)_inputs_$(2) = $(3) $(4) $$(MASK_$(1)_COMMON)
mask_$(1)_command_$(2) = $$(MASK_$(1)_ENV) $$(RUN_LAYOUT) $(4)
$$(MASK_$(1)_BUILD)/$(2).odb: $$(MASK_$(1)_BUILD)/stamps/$(2).sha256
	$$(MASK_$(1)_ENV) $$(RUN_LAYOUT) $(4) > $$(MASK_$(1)_BUILD)/$(2).log 2>&1 || (tail -20 $$(MASK_$(1)_BUILD)/$(2).log; exit 1)
endef

# Revision name.
define mask_stages
$(call mask_stage,$(1),1_patch,$$(MASK_$(1)_START_DB) $(MASK_NETLIST) $(MASK_CHAINS) $(MASK_SCRIPTS),eco/mask/patch.tcl)
$(call mask_stage,$(1),2_repair,$$(MASK_$(1)_BUILD)/1_patch.odb $$(MASK_$(1)_SPEFS) eco/mask/parasitics.py,eco/mask/repair.tcl)
$(call mask_stage,$(1),3_route,$$(MASK_$(1)_BUILD)/2_repair.odb,eco/mask/route.tcl)
$(call mask_stage,$(1),4_skew,$$(MASK_$(1)_BUILD)/3_route.odb eco/strip/clock_latencies.tcl,eco/mask/skew.tcl)
$(call mask_stage,$(1),5_hold,$$(MASK_$(1)_BUILD)/4_skew.odb,eco/mask/hold.tcl)
$(call mask_stage,$(1),6_fill,$$(MASK_$(1)_BUILD)/5_hold.odb,eco/mask/fill.tcl)

# FINAL VIEWS
mask_$(1)_inputs_final = $$(MASK_$(1)_BUILD)/6_fill.odb eco/mask/final.tcl $$(MASK_$(1)_COMMON)
mask_$(1)_command_final = $$(MASK_$(1)_ENV) $$(RUN_LAYOUT) eco/mask/final.tcl

$$(MASK_$(1)_BUILD)/final/$(TOP).def $$(MASK_$(1)_BUILD)/final/$(TOP).v &: $$(MASK_$(1)_BUILD)/stamps/final.sha256
	@mkdir -p $$(MASK_$(1)_BUILD)/final
	$$(MASK_$(1)_ENV) $$(RUN_LAYOUT) eco/mask/final.tcl > $$(MASK_$(1)_BUILD)/final.log 2>&1 || (tail -20 $$(MASK_$(1)_BUILD)/final.log; exit 1)

# GDS AND PICTURE
mask_$(1)_inputs_gds = $$(MASK_$(1)_BUILD)/final/$(TOP).def flow/merge_gds.py $(SRAM_LEFS)
mask_$(1)_command_gds = $(command_gds)

$$(MASK_$(1)_BUILD)/final/$(TOP).gds: $$(MASK_$(1)_BUILD)/stamps/gds.sha256
	$(command_gds) --top $(TOP) --def $$(MASK_$(1)_BUILD)/final/$(TOP).def --out $$@ > $$(MASK_$(1)_BUILD)/gds.log 2>&1 || (tail -20 $$(MASK_$(1)_BUILD)/gds.log; exit 1)

mask_$(1)_inputs_picture = $$(MASK_$(1)_BUILD)/final/$(TOP).def flow/layout_image.tcl $$(MASK_$(1)_BUILD)/views/stamp
mask_$(1)_command_picture = $(command_picture)

$$(MASK_$(1)_BUILD)/final/$(TOP).png: $$(MASK_$(1)_BUILD)/stamps/picture.sha256
	FLOW_BUILD=$$(MASK_$(1)_BUILD) FINAL_DEF=$$(MASK_$(1)_BUILD)/final/$(TOP).def IMAGE=$$@ $(command_picture) > $$(MASK_$(1)_BUILD)/picture.log 2>&1 || (tail -20 $$(MASK_$(1)_BUILD)/picture.log; exit 1)

# ADDED AREA
mask-area-$(1): $$(MASK_$(1)_BUILD)/final/$(TOP).def
	python3 eco/mask/area.py --build $$(MASK_$(1)_BUILD) --start-def $$(basename $$(MASK_$(1)_START_DB)).def \
	    --def $$(MASK_$(1)_BUILD)/final/$(TOP).def --lef $(CELL_LEF) $(foreach sram,$(SRAMS),--lef $(VIEWS)/$(sram).lef)
endef

MASK_base_START_DB := $(MASK_BASE_START)
MASK_strip_START_DB := $(MASK_STRIP_START)
MASK_base_SPEFS = $(basename $(MASK_BASE_START))_ss.spef $(basename $(MASK_BASE_START))_ff.spef
MASK_strip_SPEFS = $(basename $(MASK_STRIP_START))_ss.spef $(basename $(MASK_STRIP_START))_ff.spef

$(eval $(call mask_revision,base,$(MASK_BASE_START),0.0))
$(eval $(call mask_revision,strip,$(MASK_STRIP_START),$(STRIP_DIE_BOTTOM)))
$(eval $(call mask_stages,base))
$(eval $(call mask_stages,strip))

# OWN CHECKS
# The checks of the released revisions, run on each mask revision's final
# views. Each also runs on its bad input and must fail there. Pins are held to
# the parent revision's final DEF exactly, since the ECO keeps the outline.
MASK_PARENT_DEF_base := $(FINAL)/$(TOP).def
MASK_PARENT_DEF_strip := $(STRIP_FINAL)/$(TOP).def
MASK_CONFIG_base := signoff/$(TOP)_mask.toml
MASK_CONFIG_strip := signoff/$(TOP)_strip_mask.toml
MASK_DIE_BOTTOM_base := 0
MASK_DIE_BOTTOM_strip := $(STRIP_DIE_BOTTOM)

.PHONY: mask-four-state

mask-four-state: $(MASK_SRC)/design.json
	@mkdir -p $(MASK_BUILD)/four-state
	$(RUN_FOUR_STATE) $(MASK_FOUR_STATE_FILES) --top quagga_xstate_tb > $(MASK_BUILD)/four-state/reset.log 2>&1 || (tail -5 $(MASK_BUILD)/four-state/reset.log; exit 1)
	grep -q "XSTATE PASS" $(MASK_BUILD)/four-state/reset.log
	! $(RUN_FOUR_STATE) $(MASK_FOUR_STATE_FILES) --top quagga_xstate_tb +no_reset > $(MASK_BUILD)/four-state/no_reset.log 2>&1
	grep -q "XSTATE FAIL" $(MASK_BUILD)/four-state/no_reset.log

MASK_FOUR_STATE_FILES = $(MASK_RTL_FILES) -v $(KIT_MODELS)/primitives.v -v $(KIT_MODELS)/sky130_fd_sc_hd.v \
	$(MASK_SRC)/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $(MASK_SRC)/tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v \
	$(MASK_SRC)/tb/quagga_xstate_tb.sv

define mask_checks
.PHONY: mask-$(1)-pins mask-$(1)-floorplan mask-$(1)-skew mask-$(1)-scan mask-$(1)-checks

mask-$(1)-pins: $(MASK_BUILD)/$(1)/final/$(TOP).def $$(MASK_PARENT_DEF_$(1))
	python3 scripts/compare_pins.py --strip-um 0 $$(MASK_PARENT_DEF_$(1)) $(MASK_BUILD)/$(1)/final/$(TOP).def
	sed -f tests/cases/strip_pins_moved.sed $(MASK_BUILD)/$(1)/final/$(TOP).def > $(MASK_BUILD)/$(1)/pins_moved.def
	! cmp -s $(MASK_BUILD)/$(1)/final/$(TOP).def $(MASK_BUILD)/$(1)/pins_moved.def
	! python3 scripts/compare_pins.py --strip-um 0 $$(MASK_PARENT_DEF_$(1)) $(MASK_BUILD)/$(1)/pins_moved.def > $(MASK_BUILD)/$(1)/pins_moved.log
	grep -q "^FAIL north_west_east_unmoved" $(MASK_BUILD)/$(1)/pins_moved.log
	grep -q "^FAIL south_moved_north" $(MASK_BUILD)/$(1)/pins_moved.log

mask-$(1)-floorplan: $(MASK_BUILD)/$(1)/final/$(TOP).def
	$(MASK_UTILIZATION) --def $(MASK_BUILD)/$(1)/final/$(TOP).def
	python3 signoff/power_sources.py --die-bottom $$(MASK_DIE_BOTTOM_$(1)) --check $$(MASK_CONFIG_$(1))
	sed -f tests/cases/strip_core_shrunk.sed $(MASK_BUILD)/$(1)/final/$(TOP).def > $(MASK_BUILD)/$(1)/core_shrunk.def
	! cmp -s $(MASK_BUILD)/$(1)/final/$(TOP).def $(MASK_BUILD)/$(1)/core_shrunk.def
	! $(MASK_UTILIZATION) --def $(MASK_BUILD)/$(1)/core_shrunk.def > $(MASK_BUILD)/$(1)/core_shrunk.log
	grep -q "FAIL utilization" $(MASK_BUILD)/$(1)/core_shrunk.log

mask-$(1)-skew: $(MASK_BUILD)/$(1)/final/$(TOP).def
	FLOW_BUILD=$(MASK_BUILD)/$(1) FINAL_DEF=$(MASK_BUILD)/$(1)/final/$(TOP).def SPEF_DIR=$(MASK_BUILD)/$(1)/skew \
	    openroad -no_splash -threads $(THREADS) -exit scripts/check_clock_skew.tcl > $(MASK_BUILD)/$(1)/skew.log 2>&1; \
	    status=$$$$?; grep -E "^(pass|FAIL)" $(MASK_BUILD)/$(1)/skew.log; exit $$$$status
	! FLOW_BUILD=$(MASK_BUILD)/$(1) FINAL_DEF=$(MASK_BUILD)/$(1)/final/$(TOP).def SPEF_DIR=$(MASK_BUILD)/$(1)/skew \
	    SKEW_LIMITS=tests/cases/clock_skew_limit_zero.tcl REUSE_SPEF=1 \
	    openroad -no_splash -threads $(THREADS) -exit scripts/check_clock_skew.tcl > $(MASK_BUILD)/$(1)/skew_case.log 2>&1
	grep -q "^FAIL" $(MASK_BUILD)/$(1)/skew_case.log

mask-$(1)-scan: $(MASK_BUILD)/$(1)/final/$(TOP).v $(MASK_BUILD)/$(1)/scan_chains.txt
	@mkdir -p $(MASK_BUILD)/$(1)/scan
	$(RUN_SCAN_SHIFT) $(SCAN_FILES) $(MASK_BUILD)/$(1)/final/$(TOP).v --top scan_shift_tb $$(call chain_lengths,$(MASK_BUILD)/$(1)/scan_chains.txt) \
	    > $(MASK_BUILD)/$(1)/scan/shift.log 2>&1; status=$$$$?; grep "^scan:" $(MASK_BUILD)/$(1)/scan/shift.log; exit $$$$status
	sed -f tests/cases/scan_chain_cut.sed $(MASK_BUILD)/$(1)/final/$(TOP).v > $(MASK_BUILD)/$(1)/scan/cut.v
	! cmp -s $(MASK_BUILD)/$(1)/final/$(TOP).v $(MASK_BUILD)/$(1)/scan/cut.v
	! $(RUN_SCAN_SHIFT) $(SCAN_FILES) $(MASK_BUILD)/$(1)/scan/cut.v --top scan_shift_tb $$(call chain_lengths,$(MASK_BUILD)/$(1)/scan_chains.txt) \
	    > $(MASK_BUILD)/$(1)/scan/cut.log 2>&1
	grep -q "chains do not shift" $(MASK_BUILD)/$(1)/scan/cut.log

# Every step runs, and the target fails if any of them failed.
mask-$(1)-signoff: mask-$(1)
	@failed=0; \
	signoff run $$(MASK_CONFIG_$(1)) $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	for check in pins floorplan skew scan; do \
	    $(MAKE) --no-print-directory mask-$(1)-$$$$check || { failed=1; echo "mask-$(1)-$$$$check FAILED"; }; \
	done; \
	exit $$$$failed
endef

chain_lengths = $(shell awk '{count[$$1]++} END {for (chain in count) printf "+length%s=%d ", chain, count[chain]}' $(1))

MASK_UTILIZATION = python3 scripts/check_floorplan.py --utilization-only \
	--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(foreach sram,$(SRAMS),--lef $(VIEWS)/$(sram).lef)

$(foreach revision,$(MASK_REVISIONS),$(eval $(call mask_checks,$(revision))))
