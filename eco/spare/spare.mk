# SPARE CELLS
# Release 1.2 adds spare-cell clusters to the strip revision with the mask,
# as a base-layer ECO on its released final database, with area recovered
# by sizing released cells down in place and the core chains evened out.
# The ECO's first two stages are its own, and the route, leaf-buffer, hold,
# fill and final stages of release 1.1 follow them unchanged.
SPARE_BUILD := build/spare
SPARE_START ?= $(MASK_BUILD)/strip/final/$(TOP).odb
SPARE_CHAINS ?= $(MASK_BUILD)/strip/scan_chains.txt
SPARE_ENV = FLOW_BUILD=$(SPARE_BUILD) SPARE_START=$(SPARE_START) SCAN_CHAINS=$(SPARE_CHAINS) SPARE_CLOCKS=1 \
	DIE_BOTTOM=$(STRIP_DIE_BOTTOM) LAYOUT_HOOKS=$(LAYOUT_HOOKS)
SPARE_COMMON = flow/setup.tcl flow/settings.tcl $(SDC) $(LAYOUT_HOOKS) $(SPARE_BUILD)/views/stamp
SPARE_START_FILES = $(SPARE_START) $(basename $(SPARE_START)).def $(basename $(SPARE_START))_ss.spef \
	$(basename $(SPARE_START))_ff.spef $(SPARE_CHAINS)

.PHONY: spare spare-signoff

spare: $(SPARE_BUILD)/final/$(TOP).gds $(SPARE_BUILD)/final/$(TOP).png $(SPARE_BUILD)/final/$(TOP)_clusters.png

$(MASK_BUILD)/strip/scan_chains.txt: $(MASK_BUILD)/strip/1_patch.odb ;

$(SPARE_BUILD)/views/stamp: $(SRAM_VIEWS)
	@mkdir -p $(@D)
	cp $(SRAM_VIEWS) $(@D)/
	touch $@

$(SPARE_BUILD)/stamps/%.sha256: $$(spare_inputs_$$*) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$$$$$; sha256sum $(spare_inputs_$*) > $$new && echo '$(spare_command_$*)' | sha256sum >> $$new && \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# Stage name, the files it reads and its script.
define spare_stage
spare_inputs_$(1) = $(2) $(3) $$(SPARE_COMMON)
spare_command_$(1) = $$(SPARE_ENV) $$(RUN_LAYOUT) $(3)
$$(SPARE_BUILD)/$(1).odb: $$(SPARE_BUILD)/stamps/$(1).sha256
	$$(SPARE_ENV) $$(RUN_LAYOUT) $(3) > $$(SPARE_BUILD)/$(1).log 2>&1 || (tail -20 $$(SPARE_BUILD)/$(1).log; exit 1)
endef

$(eval $(call spare_stage,1_spare,$(SPARE_START_FILES) eco/spare/chains.py eco/spare/clusters.txt,eco/spare/spare.tcl))
$(eval $(call spare_stage,2_repair,$(SPARE_BUILD)/1_spare.odb $(SPARE_START_FILES) eco/mask/parasitics.py,eco/spare/recover.tcl))
$(eval $(call spare_stage,3_route,$(SPARE_BUILD)/2_repair.odb,eco/mask/route.tcl))
$(eval $(call spare_stage,4_skew,$(SPARE_BUILD)/3_route.odb eco/strip/clock_latencies.tcl,eco/mask/skew.tcl))

# The hold stage ends with a slew pass on the kit's extraction.
spare_inputs_5_hold = $(SPARE_BUILD)/4_skew.odb eco/mask/hold.tcl eco/spare/electrical.tcl eco/spare/slew_read.tcl $(SPARE_COMMON)
spare_command_5_hold = $(SPARE_ENV) $(RUN_LAYOUT) eco/mask/hold.tcl && $(SPARE_ENV) $(RUN_LAYOUT) eco/spare/electrical.tcl
$(SPARE_BUILD)/5_hold.odb: $(SPARE_BUILD)/stamps/5_hold.sha256
	$(SPARE_ENV) $(RUN_LAYOUT) eco/mask/hold.tcl > $(SPARE_BUILD)/5_hold.log 2>&1 || (tail -20 $(SPARE_BUILD)/5_hold.log; exit 1)
	$(SPARE_ENV) $(RUN_LAYOUT) eco/spare/electrical.tcl > $(SPARE_BUILD)/5_electrical.log 2>&1 || (tail -20 $(SPARE_BUILD)/5_electrical.log; exit 1)

$(eval $(call spare_stage,6_fill,$(SPARE_BUILD)/5_hold.odb,eco/mask/fill.tcl))

# FINAL VIEWS
spare_inputs_final = $(SPARE_BUILD)/6_fill.odb eco/mask/final.tcl $(SPARE_COMMON)
spare_command_final = $(SPARE_ENV) $(RUN_LAYOUT) eco/mask/final.tcl

$(SPARE_BUILD)/final/$(TOP).def $(SPARE_BUILD)/final/$(TOP).v &: $(SPARE_BUILD)/stamps/final.sha256
	@mkdir -p $(SPARE_BUILD)/final
	$(SPARE_ENV) $(RUN_LAYOUT) eco/mask/final.tcl > $(SPARE_BUILD)/final.log 2>&1 || (tail -20 $(SPARE_BUILD)/final.log; exit 1)

# GDS AND PICTURE
spare_inputs_gds = $(SPARE_BUILD)/final/$(TOP).def flow/merge_gds.py $(SRAM_LEFS)
spare_command_gds = $(command_gds)

$(SPARE_BUILD)/final/$(TOP).gds: $(SPARE_BUILD)/stamps/gds.sha256
	$(command_gds) --top $(TOP) --def $(SPARE_BUILD)/final/$(TOP).def --out $@ > $(SPARE_BUILD)/gds.log 2>&1 || (tail -20 $(SPARE_BUILD)/gds.log; exit 1)

spare_inputs_picture = $(SPARE_BUILD)/final/$(TOP).def flow/layout_image.tcl $(SPARE_BUILD)/views/stamp
spare_command_picture = $(command_picture)

$(SPARE_BUILD)/final/$(TOP).png: $(SPARE_BUILD)/stamps/picture.sha256
	FLOW_BUILD=$(SPARE_BUILD) FINAL_DEF=$(SPARE_BUILD)/final/$(TOP).def IMAGE=$@ $(command_picture) > $(SPARE_BUILD)/picture.log 2>&1 || (tail -20 $(SPARE_BUILD)/picture.log; exit 1)

include eco/spare/checks.mk

# RELEASED CHECKS
# The checks of the strip revision with the mask, on this revision's final
# views, each with its bad input. Pins are held to the parent's final DEF.
SPARE_PARENT_DEF := $(MASK_BUILD)/strip/final/$(TOP).def
SPARE_CONFIG := signoff/$(TOP)_strip_spare.toml
SPARE_CHECK_TARGETS += spare-pins spare-floorplan spare-skew spare-scan

.PHONY: spare-pins spare-floorplan spare-skew spare-scan

spare-pins: $(SPARE_BUILD)/final/$(TOP).def $(SPARE_PARENT_DEF)
	python3 scripts/compare_pins.py --strip-um 0 $(SPARE_PARENT_DEF) $(SPARE_BUILD)/final/$(TOP).def
	sed -f tests/cases/strip_pins_moved.sed $(SPARE_BUILD)/final/$(TOP).def > $(SPARE_BUILD)/pins_moved.def
	! cmp -s $(SPARE_BUILD)/final/$(TOP).def $(SPARE_BUILD)/pins_moved.def
	! python3 scripts/compare_pins.py --strip-um 0 $(SPARE_PARENT_DEF) $(SPARE_BUILD)/pins_moved.def > $(SPARE_BUILD)/pins_moved.log
	grep -q "^FAIL north_west_east_unmoved" $(SPARE_BUILD)/pins_moved.log
	grep -q "^FAIL south_moved_north" $(SPARE_BUILD)/pins_moved.log

spare-floorplan: $(SPARE_BUILD)/final/$(TOP).def
	$(MASK_UTILIZATION) --def $(SPARE_BUILD)/final/$(TOP).def
	python3 signoff/power_sources.py --die-bottom $(STRIP_DIE_BOTTOM) --check $(SPARE_CONFIG)
	sed -f tests/cases/strip_core_shrunk.sed $(SPARE_BUILD)/final/$(TOP).def > $(SPARE_BUILD)/core_shrunk.def
	! cmp -s $(SPARE_BUILD)/final/$(TOP).def $(SPARE_BUILD)/core_shrunk.def
	! $(MASK_UTILIZATION) --def $(SPARE_BUILD)/core_shrunk.def > $(SPARE_BUILD)/core_shrunk.log
	grep -q "FAIL utilization" $(SPARE_BUILD)/core_shrunk.log

spare-skew: $(SPARE_BUILD)/final/$(TOP).def
	SPARE_CLOCKS=1 FLOW_BUILD=$(SPARE_BUILD) FINAL_DEF=$(SPARE_BUILD)/final/$(TOP).def SPEF_DIR=$(SPARE_BUILD)/skew \
	    openroad -no_splash -threads $(THREADS) -exit scripts/check_clock_skew.tcl > $(SPARE_BUILD)/skew.log 2>&1; \
	    status=$$?; grep -E "^(pass|FAIL)" $(SPARE_BUILD)/skew.log; exit $$status
	! SPARE_CLOCKS=1 FLOW_BUILD=$(SPARE_BUILD) FINAL_DEF=$(SPARE_BUILD)/final/$(TOP).def SPEF_DIR=$(SPARE_BUILD)/skew \
	    SKEW_LIMITS=tests/cases/clock_skew_limit_zero.tcl REUSE_SPEF=1 \
	    openroad -no_splash -threads $(THREADS) -exit scripts/check_clock_skew.tcl > $(SPARE_BUILD)/skew_case.log 2>&1
	grep -q "^FAIL" $(SPARE_BUILD)/skew_case.log

spare-scan: $(SPARE_BUILD)/final/$(TOP).v $(SPARE_BUILD)/scan_chains.txt
	@mkdir -p $(SPARE_BUILD)/scan
	$(RUN_SCAN_SHIFT) $(SCAN_FILES) $(SPARE_BUILD)/final/$(TOP).v --top scan_shift_tb $(call chain_lengths,$(SPARE_BUILD)/scan_chains.txt) \
	    > $(SPARE_BUILD)/scan/shift.log 2>&1; status=$$?; grep "^scan:" $(SPARE_BUILD)/scan/shift.log; exit $$status
	sed -f tests/cases/scan_chain_cut.sed $(SPARE_BUILD)/final/$(TOP).v > $(SPARE_BUILD)/scan/cut.v
	! cmp -s $(SPARE_BUILD)/final/$(TOP).v $(SPARE_BUILD)/scan/cut.v
	! $(RUN_SCAN_SHIFT) $(SCAN_FILES) $(SPARE_BUILD)/scan/cut.v --top scan_shift_tb $(call chain_lengths,$(SPARE_BUILD)/scan_chains.txt) \
	    > $(SPARE_BUILD)/scan/cut.log 2>&1
	grep -q "chains do not shift" $(SPARE_BUILD)/scan/cut.log

$(SPARE_BUILD)/scan_chains.txt: $(SPARE_BUILD)/1_spare.odb ;

# SIGN-OFF
# The rebuilt layout is held to the committed base-layer manifest first,
# and nothing else runs on a layout that differs from it. Then every step
# runs, and the target fails if any of them failed.
spare-signoff: spare
	$(MAKE) --no-print-directory spare-manifest
	@failed=0; \
	signoff run $(SPARE_CONFIG) $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	for check in $(filter-out spare-manifest,$(SPARE_CHECK_TARGETS)); do \
	    $(MAKE) --no-print-directory $$check || { failed=1; echo "$$check FAILED"; }; \
	done; \
	exit $$failed


# EARLY LOGIC CHECKS
# Clocked spare registers and their gates are new to the logic checks, so
# these run on the placed spares before the layout is routed.
SPARE_EARLY_CHECKS := equiv,structure,crossings,clocks

.PHONY: spare-early
spare-early: $(SPARE_BUILD)/1_spare.odb eco/spare/early.tcl
	$(SPARE_ENV) $(RUN_LAYOUT) eco/spare/early.tcl > $(SPARE_BUILD)/early.log 2>&1 || (tail -20 $(SPARE_BUILD)/early.log; exit 1)
	signoff run $(SPARE_CONFIG) --only $(SPARE_EARLY_CHECKS) -D layout=$(SPARE_BUILD)/early/$(TOP) --out build/signoff-spare-early $(SIGNOFF_JOBS)

# CLUSTER MAP
$(SPARE_BUILD)/final/$(TOP)_clusters.png: $(SPARE_BUILD)/final/$(TOP).def eco/spare/picture.tcl $(SPARE_BUILD)/views/stamp
	FLOW_BUILD=$(SPARE_BUILD) FINAL_DEF=$< IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit eco/spare/picture.tcl \
	    > $(SPARE_BUILD)/clusters_picture.log 2>&1 || (tail -20 $(SPARE_BUILD)/clusters_picture.log; exit 1)
