# PRECHARGE SWITCH
# Release 1.3 adds CTRL bit 1 (PRE_OFF) as a metal-only change on the
# released final database of the strip revision with spare cells. Its patch
# is applied to a copy of release 1.1's patched copy in a folder of its own,
# since the spare revision signs off against release 1.1's copy in the same
# run. The 1.3 netlist serves only as the reference of equivalence.
METAL_BUILD := build/metal
METAL_SRC := $(METAL_BUILD)/src
METAL_SYNTH_DIR := $(METAL_BUILD)/synth
METAL_NETLIST := $(METAL_SYNTH_DIR)/$(TOP).v
METAL_PATCH := eco/metal/metal.patch
METAL_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_SRC)/design.json"))["files"]))')

.PHONY: metal-source metal-synth

metal-source: $(METAL_SRC)/design.json
metal-synth: $(METAL_NETLIST)

# PATCHED COPY
# The copy of release 1.1's copy names its files from the project's root,
# so they are named from the copy's root for the patch and renamed after it.
$(METAL_SRC)/design.json: $(MASK_SRC)/design.json $(METAL_PATCH) eco/mask/relocate.py
	rm -rf $(METAL_SRC) && mkdir -p $(METAL_SRC)
	cp -r $(MASK_SRC)/. $(METAL_SRC)/
	sed -i 's#"$(MASK_SRC)/#"#' $(METAL_SRC)/design.json
	cd $(METAL_SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(METAL_PATCH)
	python3 eco/mask/relocate.py $(METAL_SRC)

# SYNTHESIS
inputs_metal_synth = $(METAL_SRC)/design.json $(MASK_SOURCES) $(MASK_PATCH) $(METAL_PATCH) $(SDC) $(SRAM_VIEWS) flow/settings.tcl tools/synth.tcl
command_metal_synth = $(RUN_SYNTHESIS)

$(METAL_NETLIST): SYNTH_DIR := $(METAL_SYNTH_DIR)
$(METAL_NETLIST): $(STAMPS)/metal_synth.sha256 $(METAL_SRC)/design.json
	@mkdir -p $(METAL_SYNTH_DIR)
	RTL_FILES="$(METAL_RTL_FILES)" SYNTH_DIR=$(METAL_SYNTH_DIR) $(RUN_SYNTHESIS) 2>&1 | tee $(METAL_SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0

# LAYOUT ECO
# The connection list is applied to the released final database of the
# spare revision, and only its nets are routed again. No stage adds,
# removes, sizes or moves a cell.
METAL_START ?= $(SPARE_BUILD)/final/$(TOP).odb
METAL_START_DEF = $(basename $(METAL_START)).def
METAL_CHAINS ?= $(SPARE_BUILD)/scan_chains.txt
METAL_LIST := eco/metal/connections.txt
METAL_ENV = FLOW_BUILD=$(METAL_BUILD) METAL_START=$(METAL_START) METAL_LIST=$(METAL_LIST) SCAN_CHAINS=$(METAL_CHAINS) \
	DIE_BOTTOM=$(STRIP_DIE_BOTTOM) LAYOUT_HOOKS=$(LAYOUT_HOOKS)
METAL_COMMON = flow/setup.tcl flow/settings.tcl $(SDC) $(LAYOUT_HOOKS) $(METAL_BUILD)/views/stamp
METAL_FINAL := $(METAL_BUILD)/final

.PHONY: metal metal-start

metal: $(METAL_FINAL)/$(TOP).gds $(METAL_FINAL)/$(TOP).png $(METAL_FINAL)/$(TOP)_spares.png

$(METAL_BUILD)/views/stamp: $(SRAM_VIEWS)
	@mkdir -p $(@D)
	cp $(SRAM_VIEWS) $(@D)/
	touch $@

$(METAL_BUILD)/stamps/%.sha256: $$(metal_inputs_$$*) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$$$$$; sha256sum $(metal_inputs_$*) > $$new && echo '$(metal_command_$*)' | sha256sum >> $$new && \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# START CHECK
# The rebuilt spare revision must equal its committed base-layer manifest
# before anything starts from it.
$(METAL_BUILD)/start.ok: $(METAL_START_DEF) $(SPARE_MANIFEST) eco/spare/manifest.py
	@mkdir -p $(@D)
	python3 eco/spare/manifest.py compare --def $(METAL_START_DEF) --manifest $(SPARE_MANIFEST) > $(METAL_BUILD)/start.log 2>&1 || \
	    (cat $(METAL_BUILD)/start.log; echo "the spare revision differs from its manifest"; exit 1)
	cp $(METAL_BUILD)/start.log $@

metal-start: $(METAL_BUILD)/start.ok

# Stage name, the files it reads and its script.
define metal_stage
metal_inputs_$(1) = $(2) $(3) $$(METAL_COMMON)
metal_command_$(1) = $$(METAL_ENV) $$(RUN_LAYOUT) $(3)
$$(METAL_BUILD)/$(1).odb: $$(METAL_BUILD)/stamps/$(1).sha256
	$$(METAL_ENV) $$(RUN_LAYOUT) $(3) > $$(METAL_BUILD)/$(1).log 2>&1 || (tail -20 $$(METAL_BUILD)/$(1).log; exit 1)
endef

$(eval $(call metal_stage,1_connect,$(METAL_BUILD)/start.ok $(METAL_START) $(METAL_CHAINS) $(METAL_LIST),eco/metal/connect.tcl))
$(eval $(call metal_stage,2_route,$(METAL_BUILD)/1_connect.odb,eco/metal/route.tcl))
$(eval $(call metal_stage,3_timing,$(METAL_BUILD)/2_route.odb,eco/metal/timing.tcl))

$(METAL_BUILD)/scan_chains.txt: $(METAL_BUILD)/1_connect.odb ;

# FINAL VIEWS
metal_inputs_final = $(METAL_BUILD)/3_timing.odb eco/metal/final.tcl $(METAL_COMMON)
metal_command_final = $(METAL_ENV) $(RUN_LAYOUT) eco/metal/final.tcl

$(METAL_FINAL)/$(TOP).def $(METAL_FINAL)/$(TOP).v &: $(METAL_BUILD)/stamps/final.sha256
	@mkdir -p $(METAL_FINAL)
	$(METAL_ENV) $(RUN_LAYOUT) eco/metal/final.tcl > $(METAL_BUILD)/final.log 2>&1 || (tail -20 $(METAL_BUILD)/final.log; exit 1)

# GDS AND PICTURES
metal_inputs_gds = $(METAL_FINAL)/$(TOP).def flow/merge_gds.py $(SRAM_LEFS)
metal_command_gds = $(command_gds)

$(METAL_FINAL)/$(TOP).gds: $(METAL_BUILD)/stamps/gds.sha256
	$(command_gds) --top $(TOP) --def $(METAL_FINAL)/$(TOP).def --out $@ > $(METAL_BUILD)/gds.log 2>&1 || (tail -20 $(METAL_BUILD)/gds.log; exit 1)

metal_inputs_picture = $(METAL_FINAL)/$(TOP).def flow/layout_image.tcl $(METAL_BUILD)/views/stamp
metal_command_picture = $(command_picture)

$(METAL_FINAL)/$(TOP).png: $(METAL_BUILD)/stamps/picture.sha256
	FLOW_BUILD=$(METAL_BUILD) FINAL_DEF=$(METAL_FINAL)/$(TOP).def IMAGE=$@ $(command_picture) > $(METAL_BUILD)/picture.log 2>&1 || (tail -20 $(METAL_BUILD)/picture.log; exit 1)

# EARLY LOGIC CHECKS
# A spare flop must match the 1.3 register by its function, and a clocked
# spare flop with tied data is new to the structure check, so these and the
# frozen check run on the connected database before it is routed.
METAL_CONFIG := signoff/$(TOP)_strip_metal.toml
METAL_EARLY_CHECKS := equiv,structure,crossings,frozen

.PHONY: metal-early
metal-early: $(METAL_BUILD)/1_connect.odb eco/metal/early.tcl $(METAL_NETLIST)
	$(METAL_ENV) $(RUN_LAYOUT) eco/metal/early.tcl > $(METAL_BUILD)/early.log 2>&1 || (tail -20 $(METAL_BUILD)/early.log; exit 1)
	signoff run $(METAL_CONFIG) --only $(METAL_EARLY_CHECKS) -D layout=$(METAL_BUILD)/early/$(TOP) --out build/signoff-metal-early $(SIGNOFF_JOBS)

# USED SPARES MAP
$(METAL_FINAL)/$(TOP)_spares.png: $(METAL_FINAL)/$(TOP).def eco/metal/picture.tcl $(METAL_LIST) $(METAL_BUILD)/views/stamp
	FLOW_BUILD=$(METAL_BUILD) FINAL_DEF=$< METAL_LIST=$(METAL_LIST) IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit eco/metal/picture.tcl \
	    > $(METAL_BUILD)/spares_picture.log 2>&1 || (tail -20 $(METAL_BUILD)/spares_picture.log; exit 1)

# CONNECTION LIST CHECK
# The netlist difference between the spare revision's final layout and this
# one must equal the connection list, and every net that the list names must
# have one driver. The case leaves one row out of the list.
METAL_CASES = $(METAL_BUILD)/cases
METAL_LIST_CHECK = python3 eco/metal/list_check.py --start $(METAL_START_DEF) --def $(METAL_FINAL)/$(TOP).def

.PHONY: metal-list-check
metal-list-check: $(METAL_FINAL)/$(TOP).def $(METAL_LIST) eco/metal/list_check.py
	@mkdir -p $(METAL_CASES)
	$(METAL_LIST_CHECK) --list $(METAL_LIST)
	sed -f tests/cases/connection_row_left_out.sed $(METAL_LIST) > $(METAL_CASES)/row_left_out.txt
	! cmp -s $(METAL_LIST) $(METAL_CASES)/row_left_out.txt
	! $(METAL_LIST_CHECK) --list $(METAL_CASES)/row_left_out.txt > $(METAL_CASES)/row_left_out.log
	grep -q "^FAIL spare_12_mux/X moved from - to metal_eco_chan_pre_d, which the list does not say" $(METAL_CASES)/row_left_out.log
include eco/metal/checks.mk

# SIGN-OFF
# The start was held to the base-layer manifest before the first stage.
# Every step runs, and the target fails if any of them failed.
.PHONY: metal-signoff
metal-signoff: metal metal-synth
	@failed=0; \
	signoff run $(METAL_CONFIG) $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) --no-print-directory metal-checks || failed=1; \
	exit $$failed
