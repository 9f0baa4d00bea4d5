# STRIP REVISION
# The strip revision is an ECO on the base revision's final database. The
# die gives up a strip along the south edge and keeps the base coordinates,
# so it starts at y = STRIP_DIE_BOTTOM.
STRIP_DIE_BOTTOM := 40.0
STRIP_BUILD := build/strip
STRIP_STAMPS := $(STRIP_BUILD)/stamps
STRIP_FINAL := $(STRIP_BUILD)/final
STRIP_VIEWS := $(foreach sram,$(SRAMS),$(STRIP_BUILD)/views/$(sram).lib $(STRIP_BUILD)/views/$(sram).lef)

include tools/strip.mk

STRIP_ENV = FLOW_BUILD=$(STRIP_BUILD) DIE_BOTTOM=$(STRIP_DIE_BOTTOM) BASE_DATABASE=$(FINAL)/$(TOP).odb LAYOUT_HOOKS=$(STRIP_HOOKS)
STRIP_COMMON := flow/setup.tcl flow/settings.tcl $(SDC) $(LAYOUT_HOOKS) $(STRIP_HOOKS) $(STRIP_VIEWS)

.PHONY: strip strip-pins strip-skew strip-scan strip-floorplan strip-signoff

strip: $(STRIP_FINAL)/$(TOP).gds $(STRIP_FINAL)/$(TOP).png

# The base database is written together with the base DEF.
$(FINAL)/$(TOP).odb: $(FINAL)/$(TOP).def ;

$(STRIP_BUILD)/views/%: $(VIEWS)/%
	@mkdir -p $(@D)
	cp $< $@

# INPUT STAMPS
$(STRIP_STAMPS)/%.sha256: $$(strip_inputs_$$*) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$$$$$; sha256sum $(strip_inputs_$*) > $$new && echo '$(strip_command_$*)' | sha256sum >> $$new && \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# STAGES
# Stage name, the database it reads and its script.
define strip_stage
strip_inputs_$(1) = $(2) $(3) $(STRIP_COMMON)
strip_command_$(1) = $$(STRIP_ENV) $$(RUN_LAYOUT) $(3)
$$(STRIP_BUILD)/$(1).odb: $$(STRIP_STAMPS)/$(1).sha256
	$$(STRIP_ENV) $$(RUN_LAYOUT) $(3) > $$(STRIP_BUILD)/$(1).log 2>&1 || (tail -20 $$(STRIP_BUILD)/$(1).log; exit 1)
endef

$(eval $(call strip_stage,1_cut,$(FINAL)/$(TOP).odb,eco/strip/cut.tcl))
$(eval $(call strip_stage,2_clock,$(STRIP_BUILD)/1_cut.odb,eco/strip/clock.tcl))
$(eval $(call strip_stage,3_repair,$(STRIP_BUILD)/2_clock.odb flow/reset_branch.tcl,eco/strip/repair.tcl))
$(eval $(call strip_stage,4_groute,$(STRIP_BUILD)/3_repair.odb,eco/strip/global_route.tcl))
$(eval $(call strip_stage,5_route,$(STRIP_BUILD)/4_groute.odb,eco/strip/detail_route.tcl))
$(eval $(call strip_stage,6_fill,$(STRIP_BUILD)/5_route.odb,eco/strip/fill.tcl))
$(eval $(call strip_stage,7_skew,$(STRIP_BUILD)/6_fill.odb eco/strip/clock_latencies.tcl,eco/strip/skew.tcl))
$(eval $(call strip_stage,8_eco,$(STRIP_BUILD)/7_skew.odb eco/strip/spacing.txt,eco/strip/eco.tcl))
$(eval $(call strip_stage,9_diodes,$(STRIP_BUILD)/8_eco.odb eco/strip/antenna_check.tcl,eco/strip/diodes.tcl))

# FINAL VIEWS
strip_inputs_final = $(STRIP_BUILD)/9_diodes.odb eco/strip/final.tcl $(STRIP_COMMON)
strip_command_final = $(STRIP_ENV) $(RUN_LAYOUT) eco/strip/final.tcl

$(STRIP_FINAL)/$(TOP).def $(STRIP_FINAL)/$(TOP).v &: $(STRIP_STAMPS)/final.sha256
	@mkdir -p $(STRIP_FINAL)
	$(STRIP_ENV) $(RUN_LAYOUT) eco/strip/final.tcl > $(STRIP_BUILD)/final.log 2>&1 || (tail -20 $(STRIP_BUILD)/final.log; exit 1)

# GDS AND PICTURE
strip_inputs_gds = $(STRIP_FINAL)/$(TOP).def flow/merge_gds.py $(SRAM_LEFS)
strip_command_gds = $(command_gds)

$(STRIP_FINAL)/$(TOP).gds: $(STRIP_STAMPS)/gds.sha256
	$(command_gds) --top $(TOP) --def $(STRIP_FINAL)/$(TOP).def --out $@ > $(STRIP_BUILD)/gds.log 2>&1 || (tail -20 $(STRIP_BUILD)/gds.log; exit 1)

strip_inputs_picture = $(STRIP_FINAL)/$(TOP).def flow/layout_image.tcl $(STRIP_VIEWS)
strip_command_picture = $(command_picture)

$(STRIP_FINAL)/$(TOP).png: $(STRIP_STAMPS)/picture.sha256
	FLOW_BUILD=$(STRIP_BUILD) FINAL_DEF=$(STRIP_FINAL)/$(TOP).def IMAGE=$@ $(command_picture) > $(STRIP_BUILD)/picture.log 2>&1 || (tail -20 $(STRIP_BUILD)/picture.log; exit 1)

# PIN COMPARISON
# No north, west or east pin may move, and every south pin must keep its x
# and move north by exactly the strip. The case under tests/cases moves an
# east pin and the x of a south pin in a copy, and the check must fail on it.
COMPARE_PINS = python3 scripts/compare_pins.py --strip-um $(STRIP_DIE_BOTTOM) $(FINAL)/$(TOP).def

strip-pins: $(STRIP_FINAL)/$(TOP).def $(FINAL)/$(TOP).def
	$(COMPARE_PINS) $(STRIP_FINAL)/$(TOP).def
	sed -f tests/cases/strip_pins_moved.sed $(STRIP_FINAL)/$(TOP).def > $(STRIP_BUILD)/pins_moved.def
	! cmp -s $(STRIP_FINAL)/$(TOP).def $(STRIP_BUILD)/pins_moved.def
	! $(COMPARE_PINS) $(STRIP_BUILD)/pins_moved.def > $(STRIP_BUILD)/pins_moved.log
	grep -q "^FAIL north_west_east_unmoved" $(STRIP_BUILD)/pins_moved.log
	grep -q "^FAIL south_moved_north" $(STRIP_BUILD)/pins_moved.log

# CLOCK SKEW AND SCAN SHIFT
# The base revision's checks, run on the strip revision's final views. The
# chains are the base revision's, so their lengths come from its list.
strip-skew: $(STRIP_FINAL)/$(TOP).def
	FLOW_BUILD=$(STRIP_BUILD) FINAL_DEF=$(STRIP_FINAL)/$(TOP).def SPEF_DIR=$(STRIP_BUILD)/skew \
	    openroad -no_splash -threads $(THREADS) -exit scripts/check_clock_skew.tcl > $(STRIP_BUILD)/skew.log 2>&1; \
	    status=$$?; grep -E "^(pass|FAIL)" $(STRIP_BUILD)/skew.log; exit $$status

strip-scan: $(STRIP_FINAL)/$(TOP).v
	@mkdir -p $(STRIP_BUILD)/scan
	$(RUN_SCAN_SHIFT) $(SCAN_FILES) $(STRIP_FINAL)/$(TOP).v --top scan_shift_tb $(SCAN_LENGTHS) > $(STRIP_BUILD)/scan/shift.log 2>&1; \
	    status=$$?; grep "^scan:" $(STRIP_BUILD)/scan/shift.log; exit $$status

# UTILIZATION
# The outline is sized for 48% in this revision, standard cells with taps
# plus SRAMs over the core. The case under tests/cases drops the rows below
# y = 300 um from a copy, and the check must fail on it.
STRIP_UTILIZATION = python3 scripts/check_floorplan.py --utilization-only \
	--lef $(FLOW_HOME)/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef $(foreach sram,$(SRAMS),--lef $(STRIP_BUILD)/views/$(sram).lef)

strip-floorplan: $(STRIP_FINAL)/$(TOP).def
	$(STRIP_UTILIZATION) --def $(STRIP_FINAL)/$(TOP).def
	python3 signoff/power_sources.py --die-bottom $(STRIP_DIE_BOTTOM) --check signoff/$(TOP)_strip.toml
	sed -f tests/cases/strip_core_shrunk.sed $(STRIP_FINAL)/$(TOP).def > $(STRIP_BUILD)/core_shrunk.def
	! cmp -s $(STRIP_FINAL)/$(TOP).def $(STRIP_BUILD)/core_shrunk.def
	! $(STRIP_UTILIZATION) --def $(STRIP_BUILD)/core_shrunk.def > $(STRIP_BUILD)/core_shrunk.log
	grep -q "FAIL utilization" $(STRIP_BUILD)/core_shrunk.log

# SIGN-OFF
# Every step runs, and the target fails if any of them failed.
strip-signoff: strip
	@failed=0; \
	signoff run signoff/$(TOP)_strip.toml $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	for check in pins equivalence skew scan floorplan; do \
	    $(MAKE) --no-print-directory strip-$$check || { failed=1; echo "strip-$$check FAILED"; }; \
	done; \
	exit $$failed

