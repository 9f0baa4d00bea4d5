# 100 MHZ GRADE
# Release 1.4 implements release 1.3's function again at 100 MHz in the
# strip outline, with base layers of its own. Its patch is applied to a copy
# of release 1.3's patched copy in a folder of its own and synthesised there.
FAST_BUILD := build/fast
FAST_SRC := $(FAST_BUILD)/src
FAST_SYNTH_DIR := $(FAST_BUILD)/synth
FAST_NETLIST := $(FAST_SYNTH_DIR)/$(TOP).v
FAST_PATCH := fast/fast.patch
FAST_SDC := constraints/fast_func.sdc constraints/shift.sdc constraints/common.sdc
FAST_RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FAST_SRC)/design.json"))["files"]))')

.PHONY: fast-source fast-synth

fast-source: $(FAST_SRC)/design.json
fast-synth: $(FAST_NETLIST)

# PATCHED COPY
# The copy of release 1.3's copy names its files from the project's root,
# so they are named from the copy's root for the patch and renamed after it.
$(FAST_SRC)/design.json: $(METAL_SRC)/design.json $(FAST_PATCH) eco/mask/relocate.py
	rm -rf $(FAST_SRC) && mkdir -p $(FAST_SRC)
	cp -r $(METAL_SRC)/. $(FAST_SRC)/
	sed -i 's#"$(METAL_SRC)/#"#' $(FAST_SRC)/design.json
	cd $(FAST_SRC) && patch -p1 --quiet --no-backup-if-mismatch < $(CURDIR)/$(FAST_PATCH)
	python3 eco/mask/relocate.py $(FAST_SRC)

# SYNTHESIS
inputs_fast_synth = $(FAST_SRC)/design.json $(MASK_SOURCES) $(MASK_PATCH) $(METAL_PATCH) $(FAST_PATCH) $(FAST_SDC) \
	$(SRAM_VIEWS) flow/settings.tcl tools/synth.tcl
command_fast_synth = FUNC_SDC=constraints/fast_func.sdc $(RUN_SYNTHESIS)

$(FAST_NETLIST): SYNTH_DIR := $(FAST_SYNTH_DIR)
$(FAST_NETLIST): $(STAMPS)/fast_synth.sha256 $(FAST_SRC)/design.json
	@mkdir -p $(FAST_SYNTH_DIR)
	RTL_FILES="$(FAST_RTL_FILES)" SYNTH_DIR=$(FAST_SYNTH_DIR) FUNC_SDC=constraints/fast_func.sdc $(RUN_SYNTHESIS) 2>&1 | \
	    tee $(FAST_SYNTH_DIR)/synth.log; test $${PIPESTATUS[0]} -eq 0
include fast/compare.mk
