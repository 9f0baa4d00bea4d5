# LINK RESET MEND
# The mend of the link-domain resets is in the RTL, so every patched copy
# carries it. The delivered copy is the 1.3 copy with the link-edge run
# that shows it, applied as a patch in a folder of its own.
LINK_BUILD := build/link
LINK_SRC := $(LINK_BUILD)/src
LINK_SYNTH_DIR := $(LINK_BUILD)/synth
LINK_NETLIST := $(LINK_SYNTH_DIR)/$(TOP).v
LINK_PATCH := eco/link/link.patch
LINK_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(LINK_SRC)/design.json"))["files"]))')

.PHONY: link-source link-synth

link-source: $(LINK_SRC)/design.json
link-synth: $(LINK_NETLIST)

$(LINK_SRC)/design.json: $(METAL_SRC)/design.json $(LINK_PATCH) eco/mask/relocate.py
	rm -rf $(LINK_SRC) && mkdir -p $(LINK_SRC)
	cp -r $(METAL_SRC)/. $(LINK_SRC)/
	sed -i 's#"$(METAL_SRC)/#"#' $(LINK_SRC)/design.json
	cd $(LINK_SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(LINK_PATCH)
	python3 eco/mask/relocate.py $(LINK_SRC)

# SYNTHESIS
# The netlist is the reference of equivalence for the changed layout.
inputs_link_synth = $(LINK_SRC)/design.json $(MASK_SOURCES) $(MASK_PATCH) $(METAL_PATCH) $(LINK_PATCH) $(SDC) $(SRAM_VIEWS) \
	flow/settings.tcl tools/synth.tcl
command_link_synth = $(RUN_SYNTHESIS)

$(LINK_NETLIST): SYNTH_DIR := $(LINK_SYNTH_DIR)
$(LINK_NETLIST): $(STAMPS)/link_synth.sha256 $(LINK_SRC)/design.json
	@mkdir -p $(LINK_SYNTH_DIR)
	RTL_FILES="$(LINK_RTL_FILES)" SYNTH_DIR=$(LINK_SYNTH_DIR) $(RUN_SYNTHESIS) 2>&1 | tee $(LINK_SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0

# RELEASED DATABASE
# The change starts from release 1.3's final database. The RTL of this tree
# no longer builds it, so it is rebuilt in a tree of the release commit, and
# its DEF must equal the released one before anything starts from it.
RELEASE_COMMIT := 49f357e
RELEASE_TREE := build/release
RELEASE_FINAL := $(RELEASE_TREE)/build/metal/final
RELEASE_DEF_MD5 := eco/link/release_def.md5
# The release run's thread count, at which the layouts repeat exactly.
RELEASE_THREADS := 8

$(RELEASE_TREE)/commit: FORCE
	@if [ "$$(cat $@ 2>/dev/null)" != "$(RELEASE_COMMIT)" ]; then \
	    rm -rf $(RELEASE_TREE) && mkdir -p $(RELEASE_TREE) && \
	    git archive $(RELEASE_COMMIT) | tar -x -C $(RELEASE_TREE) && \
	    echo $(RELEASE_COMMIT) > $@; \
	fi

$(RELEASE_FINAL)/$(TOP).odb $(RELEASE_FINAL)/$(TOP).def $(RELEASE_TREE)/build/metal/scan_chains.txt &: $(RELEASE_TREE)/commit FORCE
	env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL $(MAKE) -C $(RELEASE_TREE) THREADS=$(RELEASE_THREADS) \
	    build/metal/final/$(TOP).def build/metal/final/$(TOP).gds > $(RELEASE_TREE)/make.log 2>&1 || (tail -20 $(RELEASE_TREE)/make.log; exit 1)

$(LINK_BUILD)/start.ok: $(RELEASE_FINAL)/$(TOP).def $(RELEASE_DEF_MD5) $(SPARE_MANIFEST) eco/spare/manifest.py
	@mkdir -p $(@D)
	cd $(RELEASE_FINAL) && md5sum -c $(CURDIR)/$(RELEASE_DEF_MD5) > $(CURDIR)/$(LINK_BUILD)/start.log 2>&1 || \
	    (cat $(CURDIR)/$(LINK_BUILD)/start.log; echo "the rebuilt release differs from release 1.3"; exit 1)
	python3 eco/spare/manifest.py compare --def $(RELEASE_FINAL)/$(TOP).def --manifest $(SPARE_MANIFEST) >> $(LINK_BUILD)/start.log 2>&1 || \
	    (cat $(LINK_BUILD)/start.log; echo "the rebuilt release differs from its base-layer manifest"; exit 1)
	cp $(LINK_BUILD)/start.log $@

.PHONY: link-start
link-start: $(LINK_BUILD)/start.ok

# LAYOUT ECO
# A metal-only change from the spare cells, as in release 1.3: the
# connection list is applied to the released database, and only its nets
# are routed again.
LINK_START := $(RELEASE_FINAL)/$(TOP).odb
LINK_START_DEF := $(RELEASE_FINAL)/$(TOP).def
LINK_CHAINS := $(RELEASE_TREE)/build/metal/scan_chains.txt
LINK_LIST := eco/link/connections.txt
LINK_ENV = FLOW_BUILD=$(LINK_BUILD) METAL_START=$(LINK_START) METAL_LIST=$(LINK_LIST) SCAN_CHAINS=$(LINK_CHAINS) \
	DIE_BOTTOM=$(STRIP_DIE_BOTTOM) LAYOUT_HOOKS=$(LAYOUT_HOOKS)
LINK_COMMON = flow/setup.tcl flow/settings.tcl $(SDC) $(LAYOUT_HOOKS) $(LINK_BUILD)/views/stamp
LINK_FINAL := $(LINK_BUILD)/final

.PHONY: link

link: $(LINK_FINAL)/$(TOP).gds $(LINK_FINAL)/$(TOP).png $(LINK_FINAL)/$(TOP)_spares.png

$(LINK_BUILD)/views/stamp: $(SRAM_VIEWS)
	@mkdir -p $(@D)
	cp $(SRAM_VIEWS) $(@D)/
	touch $@

$(LINK_BUILD)/stamps/%.sha256: $$(link_inputs_$$*) FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$$$$$; sha256sum $(link_inputs_$*) > $$new && echo '$(link_command_$*)' | sha256sum >> $$new && \
	    if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

define link_stage
link_inputs_$(1) = $(2) $(3) $$(LINK_COMMON)
link_command_$(1) = $$(LINK_ENV) $$(RUN_LAYOUT) $(3)
$$(LINK_BUILD)/$(1).odb: $$(LINK_BUILD)/stamps/$(1).sha256
	$$(LINK_ENV) $$(RUN_LAYOUT) $(3) > $$(LINK_BUILD)/$(1).log 2>&1 || (tail -20 $$(LINK_BUILD)/$(1).log; exit 1)
endef

$(eval $(call link_stage,1_connect,$(LINK_BUILD)/start.ok $(LINK_START) $(LINK_CHAINS) $(LINK_LIST),eco/metal/connect.tcl))
$(eval $(call link_stage,2_route,$(LINK_BUILD)/1_connect.odb,eco/metal/route.tcl))
$(eval $(call link_stage,3_timing,$(LINK_BUILD)/2_route.odb,eco/metal/timing.tcl))

$(LINK_BUILD)/scan_chains.txt: $(LINK_BUILD)/1_connect.odb ;

# FINAL VIEWS
link_inputs_final = $(LINK_BUILD)/3_timing.odb eco/metal/final.tcl $(LINK_COMMON)
link_command_final = $(LINK_ENV) $(RUN_LAYOUT) eco/metal/final.tcl

$(LINK_FINAL)/$(TOP).def $(LINK_FINAL)/$(TOP).v &: $(LINK_BUILD)/stamps/final.sha256
	@mkdir -p $(LINK_FINAL)
	$(LINK_ENV) $(RUN_LAYOUT) eco/metal/final.tcl > $(LINK_BUILD)/final.log 2>&1 || (tail -20 $(LINK_BUILD)/final.log; exit 1)

# GDS AND PICTURES
link_inputs_gds = $(LINK_FINAL)/$(TOP).def flow/merge_gds.py $(SRAM_LEFS)
link_command_gds = $(command_gds)

$(LINK_FINAL)/$(TOP).gds: $(LINK_BUILD)/stamps/gds.sha256
	$(command_gds) --top $(TOP) --def $(LINK_FINAL)/$(TOP).def --out $@ > $(LINK_BUILD)/gds.log 2>&1 || (tail -20 $(LINK_BUILD)/gds.log; exit 1)

link_inputs_picture = $(LINK_FINAL)/$(TOP).def flow/layout_image.tcl $(LINK_BUILD)/views/stamp
link_command_picture = $(command_picture)

$(LINK_FINAL)/$(TOP).png: $(LINK_BUILD)/stamps/picture.sha256
	FLOW_BUILD=$(LINK_BUILD) FINAL_DEF=$(LINK_FINAL)/$(TOP).def IMAGE=$@ $(command_picture) > $(LINK_BUILD)/picture.log 2>&1 || (tail -20 $(LINK_BUILD)/picture.log; exit 1)

# The map shows the spares of both metal-only changes.
$(LINK_BUILD)/used_connections.txt: $(METAL_LIST) $(LINK_LIST)
	@mkdir -p $(@D)
	cat $(METAL_LIST) $(LINK_LIST) > $@

$(LINK_FINAL)/$(TOP)_spares.png: $(LINK_FINAL)/$(TOP).def eco/metal/picture.tcl $(LINK_BUILD)/used_connections.txt $(LINK_BUILD)/views/stamp
	FLOW_BUILD=$(LINK_BUILD) FINAL_DEF=$< METAL_LIST=$(LINK_BUILD)/used_connections.txt IMAGE=$@ QT_QPA_PLATFORM=offscreen openroad -no_splash -exit eco/metal/picture.tcl \
	    > $(LINK_BUILD)/spares_picture.log 2>&1 || (tail -20 $(LINK_BUILD)/spares_picture.log; exit 1)

# EARLY LOGIC CHECKS
# Equivalence, structure, crossings and the frozen base layers on the
# connected database, before it is routed.
LINK_CONFIG := signoff/$(TOP)_strip_metal.toml
LINK_EARLY_CHECKS := equiv,structure,crossings,frozen

.PHONY: link-early
link-early: $(LINK_BUILD)/1_connect.odb eco/metal/early.tcl $(LINK_NETLIST)
	$(LINK_ENV) $(RUN_LAYOUT) eco/metal/early.tcl > $(LINK_BUILD)/early.log 2>&1 || (tail -20 $(LINK_BUILD)/early.log; exit 1)
	signoff run $(LINK_CONFIG) --only $(LINK_EARLY_CHECKS) -D layout=$(LINK_BUILD)/early/$(TOP) --out build/signoff-link-early $(SIGNOFF_JOBS)

include eco/link/checks.mk

# SIGN-OFF
.PHONY: link-signoff
link-signoff: link link-synth
	@failed=0; \
	signoff run $(LINK_CONFIG) $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) --no-print-directory link-checks || failed=1; \
	exit $$failed
