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
