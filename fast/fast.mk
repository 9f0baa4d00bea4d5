# 100 MHZ GRADE
# Release 1.4 implements release 1.3's function again at 100 MHz in the
# strip outline, with base layers of its own. Its patch is applied to a copy
# of the delivered copy in a folder of its own and synthesised there.
FAST_BUILD ?= build/fast
FAST_SRC := $(FAST_BUILD)/src
FAST_SYNTH_DIR := $(FAST_BUILD)/synth
FAST_NETLIST := $(FAST_SYNTH_DIR)/$(TOP).v
FAST_PATCH := fast/fast.patch
FAST_SDC := constraints/fast_func.sdc constraints/shift.sdc constraints/common.sdc
FAST_SYNTH_SDC := constraints/fast_synthesis.sdc
FAST_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FAST_SRC)/design.json"))["files"]))')

.PHONY: fast-source fast-synth

fast-source: $(FAST_SRC)/design.json
fast-synth: $(FAST_NETLIST)

# PATCHED COPY
# The copy of the delivered copy names its files from the project's root,
# so they are named from the copy's root for the patch and renamed after it.
$(FAST_SRC)/design.json: $(LINK_SRC)/design.json $(FAST_PATCH) eco/mask/relocate.py
	rm -rf $(FAST_SRC) && mkdir -p $(FAST_SRC)
	cp -r $(LINK_SRC)/. $(FAST_SRC)/
	sed -i 's#"$(LINK_SRC)/#"#' $(FAST_SRC)/design.json
	cd $(FAST_SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(FAST_PATCH)
	python3 eco/mask/relocate.py $(FAST_SRC)

# SYNTHESIS
inputs_fast_synth = $(FAST_SRC)/design.json $(MASK_SOURCES) $(MASK_PATCH) $(METAL_PATCH) $(LINK_PATCH) $(FAST_PATCH) $(FAST_SDC) $(FAST_SYNTH_SDC) \
	$(SRAM_VIEWS) flow/settings.tcl tools/synth.tcl
command_fast_synth = FUNC_SDC=$(FAST_SYNTH_SDC) SYNTH_OPTIONS='$(FAST_SYNTH_OPTIONS)' $(RUN_SYNTHESIS)

$(FAST_NETLIST): SYNTH_DIR := $(FAST_SYNTH_DIR)
$(FAST_NETLIST): $(STAMPS)/fast_synth.sha256 $(FAST_SRC)/design.json
	@mkdir -p $(FAST_SYNTH_DIR)
	RTL_FILES="$(FAST_RTL_FILES)" SYNTH_DIR=$(FAST_SYNTH_DIR) FUNC_SDC=$(FAST_SYNTH_SDC) SYNTH_OPTIONS='$(FAST_SYNTH_OPTIONS)' \
	    $(RUN_SYNTHESIS) 2>&1 | \
	    tee $(FAST_SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0

# LAYOUT
# The flow library's stages, with the block's own settings and steps on top
# of the base ones, in the strip outline. The tree is built as in the strip
# revision, for skew alone and evened out on the global routes, since the
# base options left 0.67 ns of skew at ss on the routed trial. On the
# routed layout it may spend skew on the data paths.
FAST_HOOKS := tools/fast_hooks.tcl
FAST_STAMPS := $(FAST_BUILD)/stamps
FAST_FINAL := $(FAST_BUILD)/final
FAST_ENV = FLOW_BUILD=$(FAST_BUILD) NETLIST=$(FAST_NETLIST) BLOCK_SETTINGS=fast/settings.tcl BLOCK_SCRIPT=fast/block.tcl \
	LAYOUT_HOOKS=$(FAST_HOOKS)
FAST_COMMON = flow/setup.tcl flow/settings.tcl fast/settings.tcl fast/block.tcl $(FAST_SDC) $(LAYOUT_HOOKS) $(STRIP_HOOKS) $(FAST_HOOKS) \
	$(FAST_BUILD)/views/stamp

.PHONY: fast fast-floorplan fast-place fast-clock fast-groute fast-report-place

$(FAST_BUILD)/views/stamp: $(SRAM_VIEWS)
	@mkdir -p $(@D)
	cp $(SRAM_VIEWS) $(@D)/
	touch $@

$(FAST_STAMPS)/%.sha256: $$(fast_inputs_$$*) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$$$$$; sha256sum $(fast_inputs_$*) > $$new && echo '$(fast_command_$*)' | sha256sum >> $$new && \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# Stage name, the files it reads and its script.
define fast_stage
fast_inputs_$(1) = $(2) $(3) $$(FAST_COMMON)
fast_command_$(1) = $$(FAST_ENV) $$(RUN_LAYOUT) $(3)
$$(FAST_BUILD)/$(1).odb: $$(FAST_STAMPS)/$(1).sha256
	$$(FAST_ENV) $$(RUN_LAYOUT) $(3) > $$(FAST_BUILD)/$(1).log 2>&1 || (tail -20 $$(FAST_BUILD)/$(1).log; exit 1)
endef

$(eval $(call fast_stage,1_floorplan,$(FAST_NETLIST) flow/quagga_lsc.pins,flow/floorplan.tcl))
$(eval $(call fast_stage,2_scan,$(FAST_BUILD)/1_floorplan.odb,flow/scan_swap.tcl))
$(eval $(call fast_stage,3_global,$(FAST_BUILD)/2_scan.odb,flow/global_place.tcl))
$(eval $(call fast_stage,4_stitch,$(FAST_BUILD)/3_global.odb,flow/scan_stitch.tcl))
$(eval $(call fast_stage,5_place,$(FAST_BUILD)/4_stitch.odb flow/reset_branch.tcl fast/clusters.txt,flow/detail_place.tcl))
$(eval $(call fast_stage,6_clock,$(FAST_BUILD)/5_place.odb,flow/clock_tree.tcl))
$(eval $(call fast_stage,7_repair,$(FAST_BUILD)/6_clock.odb,flow/clock_repair.tcl))
$(eval $(call fast_stage,8_groute,$(FAST_BUILD)/7_repair.odb,flow/global_route.tcl))
$(eval $(call fast_stage,9_antenna,$(FAST_BUILD)/8_groute.odb,flow/antenna.tcl))
$(eval $(call fast_stage,10_route,$(FAST_BUILD)/9_antenna.odb,flow/detail_route.tcl))
$(eval $(call fast_stage,11_fill,$(FAST_BUILD)/10_route.odb,flow/fill.tcl))

# CLOCK SKEW
# As in the strip revision, flops that the routed tree clocks more than the
# aim ahead of the latest get a clock buffer of their own, with latencies
# read on the kit's extraction and the spare flops counted.
fast_inputs_11_skew = $(FAST_BUILD)/11_fill.odb eco/strip/skew.tcl eco/strip/clock_latencies.tcl $(FAST_COMMON)
fast_command_11_skew = SKEW_START=11_fill SKEW_STAGE=11_skew SPARE_CLOCKS=1 $(FAST_ENV) $(RUN_LAYOUT) eco/strip/skew.tcl
$(FAST_BUILD)/11_skew.odb: $(FAST_STAMPS)/11_skew.sha256
	$(fast_command_11_skew) > $(FAST_BUILD)/11_skew.log 2>&1 || (tail -20 $(FAST_BUILD)/11_skew.log; exit 1)

$(FAST_BUILD)/ahb_interface.txt: $(FAST_BUILD)/3_global.odb ;

$(eval $(call fast_stage,12_eco,$(FAST_BUILD)/11_skew.odb $(FAST_BUILD)/ahb_interface.txt,flow/eco.tcl))

# SECOND SKEW PASS
# The ECO's clock buffers make some AHB interface flops the latest of the
# tree on the kit's extraction, 0.66 ns after the earliest in a trial, so
# the skew stage runs once more on the repaired layout.
fast_inputs_12_skew = $(FAST_BUILD)/12_eco.odb eco/strip/skew.tcl eco/strip/clock_latencies.tcl $(FAST_COMMON)
fast_command_12_skew = SKEW_START=12_eco SKEW_STAGE=12_skew SPARE_CLOCKS=1 $(FAST_ENV) $(RUN_LAYOUT) eco/strip/skew.tcl
$(FAST_BUILD)/12_skew.odb: $(FAST_STAMPS)/12_skew.sha256
	$(fast_command_12_skew) > $(FAST_BUILD)/12_skew.log 2>&1 || (tail -20 $(FAST_BUILD)/12_skew.log; exit 1)

# SECOND ECO
# The second skew pass changes clocks after the ECO, and sign-off then
# failed the AHB write-data inputs by 0.101 ns (run r23), so the ECO runs
# once more on its result.
fast_inputs_13_eco = $(FAST_BUILD)/12_skew.odb $(FAST_BUILD)/ahb_interface.txt flow/eco.tcl $(FAST_COMMON)
fast_command_13_eco = ECO_START=12_skew ECO_STAGE=13_eco $(FAST_ENV) $(RUN_LAYOUT) flow/eco.tcl
$(FAST_BUILD)/13_eco.odb: $(FAST_STAMPS)/13_eco.sha256
	$(fast_command_13_eco) > $(FAST_BUILD)/13_eco.log 2>&1 || (tail -20 $(FAST_BUILD)/13_eco.log; exit 1)

# ANTENNA DIODES
# As in the strip revision, OpenROAD's antenna check, which sign-off uses,
# finds nets into SRAM inputs that the router's check passed, and a diode
# goes beside each such pin. The first sign-off of a 10 ns layout failed on
# a gain SRAM's addr1[4] (side-area ratio 1287 against 400).
fast_inputs_14_diodes = $(FAST_BUILD)/13_eco.odb eco/strip/diodes.tcl eco/strip/antenna_check.tcl $(FAST_COMMON)
fast_command_14_diodes = DIODES_START=13_eco DIODES_STAGE=14_diodes $(FAST_ENV) $(RUN_LAYOUT) eco/strip/diodes.tcl
$(FAST_BUILD)/14_diodes.odb: $(FAST_STAMPS)/14_diodes.sha256
	$(fast_command_14_diodes) > $(FAST_BUILD)/14_diodes.log 2>&1 || (tail -20 $(FAST_BUILD)/14_diodes.log; exit 1)

$(FAST_BUILD)/5_place.def: $(FAST_BUILD)/5_place.odb ;

fast-floorplan: $(FAST_BUILD)/1_floorplan.odb
fast-place: $(FAST_BUILD)/5_place.odb
fast-clock: $(FAST_BUILD)/7_repair.odb
fast-groute: $(FAST_BUILD)/8_groute.odb

# FINAL VIEWS, GDS AND PICTURE
fast_inputs_final = $(FAST_BUILD)/14_diodes.odb flow/write_final.tcl $(FAST_COMMON)
fast_command_final = $(FAST_ENV) $(RUN_LAYOUT) flow/write_final.tcl

$(FAST_FINAL)/$(TOP).def $(FAST_FINAL)/$(TOP).v &: $(FAST_STAMPS)/final.sha256
	@mkdir -p $(FAST_FINAL)
	$(FAST_ENV) $(RUN_LAYOUT) flow/write_final.tcl > $(FAST_BUILD)/final.log 2>&1 || (tail -20 $(FAST_BUILD)/final.log; exit 1)

fast_inputs_gds = $(FAST_FINAL)/$(TOP).def flow/merge_gds.py $(SRAM_LEFS)
fast_command_gds = $(command_gds)

$(FAST_FINAL)/$(TOP).gds: $(FAST_STAMPS)/gds.sha256
	$(command_gds) --top $(TOP) --def $(FAST_FINAL)/$(TOP).def --out $@ > $(FAST_BUILD)/gds.log 2>&1 || (tail -20 $(FAST_BUILD)/gds.log; exit 1)

fast_inputs_picture = $(FAST_FINAL)/$(TOP).def flow/layout_image.tcl $(FAST_BUILD)/views/stamp
fast_command_picture = $(command_picture)

$(FAST_FINAL)/$(TOP).png: $(FAST_STAMPS)/picture.sha256
	FLOW_BUILD=$(FAST_BUILD) FINAL_DEF=$(FAST_FINAL)/$(TOP).def IMAGE=$@ $(command_picture) > $(FAST_BUILD)/picture.log 2>&1 || (tail -20 $(FAST_BUILD)/picture.log; exit 1)

fast: $(FAST_FINAL)/$(TOP).gds $(FAST_FINAL)/$(TOP).png

fast-report-place: $(FAST_BUILD)/5_place.odb flow/report_place.tcl
	$(FAST_ENV) $(RUN_LAYOUT) flow/report_place.tcl > $(FAST_BUILD)/report_place.log 2>&1 || (tail -20 $(FAST_BUILD)/report_place.log; exit 1)
	grep -E "^(worst|tns|Design area)|overflow|Overflow" $(FAST_BUILD)/report_place.log || true

include fast/compare.mk
include fast/checks.mk
