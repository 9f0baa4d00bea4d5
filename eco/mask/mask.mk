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
