# OWN CHECKS
# Release 1.2's checks of the strip revision with spare cells, on its final
# views. Each runs on its real input and then on a bad input made from it,
# and fails if the check fails on the first or passes on the second.
SPARE_FINAL ?= $(SPARE_BUILD)/final
SPARE_CASES = $(SPARE_BUILD)/cases
SPARE_START_DEF ?= $(MASK_BUILD)/strip/final/$(TOP).def
SPARE_CLUSTERS ?= eco/spare/clusters.txt
SPARE_MANIFEST ?= runs/quagga_lsc_strip_spare_manifest.txt.gz
SPARE_LEFS = --lef $(CELL_LEF) $(foreach sram,$(SRAMS),--lef $(VIEWS)/$(sram).lef)
SPARE_CHECK_TARGETS := spare-chains spare-report spare-manifest spare-area spare-four-state

.PHONY: $(SPARE_CHECK_TARGETS) spare-manifest-write spare-checks

# SCAN CHAINS
# The chain list is held to the routed nets, through buffers and hold cells.
# One case stitches a spare flop into chain 1 in both the DEF and the list,
# so that only the spare rule can catch it. The other moves a fifth of
# chain 1 to chain 2 in the list.
SPARE_CHAIN_CHECK = python3 scripts/check_floorplan.py --chains-only

spare-chains: $(SPARE_FINAL)/$(TOP).def $(SPARE_BUILD)/scan_chains.txt
	@mkdir -p $(SPARE_CASES)
	$(SPARE_CHAIN_CHECK) --def $(SPARE_FINAL)/$(TOP).def --chains $(SPARE_BUILD)/scan_chains.txt
	python3 tests/cases/spare_flop_in_chain.py $(SPARE_FINAL)/$(TOP).def $(SPARE_BUILD)/scan_chains.txt \
	    $(SPARE_CASES)/spare_in_chain.def $(SPARE_CASES)/spare_in_chain.txt
	! $(SPARE_CHAIN_CHECK) --def $(SPARE_CASES)/spare_in_chain.def --chains $(SPARE_CASES)/spare_in_chain.txt \
	    > $(SPARE_CASES)/spare_in_chain.log
	grep -q "is a spare cell in chain 1" $(SPARE_CASES)/spare_in_chain.log
	python3 tests/cases/scan_chains_unbalanced.py < $(SPARE_BUILD)/scan_chains.txt > $(SPARE_CASES)/unbalanced.txt
	! $(SPARE_CHAIN_CHECK) --def $(SPARE_FINAL)/$(TOP).def --chains $(SPARE_CASES)/unbalanced.txt > $(SPARE_CASES)/unbalanced.log
	grep -q "are not balanced" $(SPARE_CASES)/unbalanced.log

# SPARE CELLS
SPARE_REPORT = python3 eco/spare/report.py --clusters $(SPARE_CLUSTERS) $(SPARE_LEFS)

spare-report: $(SPARE_FINAL)/$(TOP).def $(SPARE_CLUSTERS)
	@mkdir -p $(SPARE_CASES)
	$(SPARE_REPORT) --def $(SPARE_FINAL)/$(TOP).def --out $(SPARE_BUILD)/spare_report.txt
	sed -f tests/cases/spare_cell_removed.sed $(SPARE_FINAL)/$(TOP).def > $(SPARE_CASES)/cell_removed.def
	! cmp -s $(SPARE_FINAL)/$(TOP).def $(SPARE_CASES)/cell_removed.def
	! $(SPARE_REPORT) --def $(SPARE_CASES)/cell_removed.def --out $(SPARE_CASES)/cell_removed.txt > /dev/null
	grep -q "^FAIL content" $(SPARE_CASES)/cell_removed.txt
	python3 tests/cases/spare_input_untied.py $(SPARE_FINAL)/$(TOP).def > $(SPARE_CASES)/input_untied.def
	! $(SPARE_REPORT) --def $(SPARE_CASES)/input_untied.def --out $(SPARE_CASES)/input_untied.txt > /dev/null
	grep -q "^FAIL ties" $(SPARE_CASES)/input_untied.txt

# BASE-LAYER MANIFEST
# The manifest is written once from the release run's final DEF and
# committed. A rebuilt layout must match it cell for cell.
spare-manifest-write: $(SPARE_FINAL)/$(TOP).def
	python3 eco/spare/manifest.py write --def $(SPARE_FINAL)/$(TOP).def --out $(SPARE_MANIFEST)
	python3 eco/spare/manifest.py compare --def $(SPARE_FINAL)/$(TOP).def --manifest $(SPARE_MANIFEST)

spare-manifest: $(SPARE_FINAL)/$(TOP).def
	@mkdir -p $(SPARE_CASES)
	python3 eco/spare/manifest.py compare --def $(SPARE_FINAL)/$(TOP).def --manifest $(SPARE_MANIFEST)
	sed -f tests/cases/released_cell_moved.sed $(SPARE_FINAL)/$(TOP).def > $(SPARE_CASES)/cell_moved.def
	! cmp -s $(SPARE_FINAL)/$(TOP).def $(SPARE_CASES)/cell_moved.def
	! python3 eco/spare/manifest.py compare --def $(SPARE_CASES)/cell_moved.def --manifest $(SPARE_MANIFEST) \
	    > $(SPARE_CASES)/cell_moved.log
	grep -q "^moved 1$$" $(SPARE_CASES)/cell_moved.log

# AREA
# The case drops the rows below y = 300 um, which puts the same cells over
# the 48% target.
SPARE_AREA = python3 eco/spare/area.py --start-def $(SPARE_START_DEF) $(SPARE_LEFS)

spare-area: $(SPARE_FINAL)/$(TOP).def
	@mkdir -p $(SPARE_CASES)
	$(SPARE_AREA) --def $(SPARE_FINAL)/$(TOP).def
	sed -f tests/cases/strip_core_shrunk.sed $(SPARE_FINAL)/$(TOP).def > $(SPARE_CASES)/core_shrunk.def
	! cmp -s $(SPARE_FINAL)/$(TOP).def $(SPARE_CASES)/core_shrunk.def
	! $(SPARE_AREA) --def $(SPARE_CASES)/core_shrunk.def > $(SPARE_CASES)/core_shrunk.log
	grep -q "^FAIL utilization" $(SPARE_CASES)/core_shrunk.log

# FOUR-STATE RESET
# The patched copy's bench runs on the final netlist with the kit's cell
# models, spare cells included. Without reset it must fail.
SPARE_FOUR_STATE_FILES = -v $(KIT_MODELS)/primitives.v -v $(KIT_MODELS)/sky130_fd_sc_hd.v \
	$(MASK_SRC)/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $(MASK_SRC)/tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v \
	$(SPARE_FINAL)/$(TOP).v $(MASK_SRC)/tb/quagga_xstate_tb.sv

spare-four-state: $(SPARE_FINAL)/$(TOP).v $(MASK_SRC)/design.json
	@mkdir -p $(SPARE_BUILD)/four-state
	$(RUN_FOUR_STATE) $(SPARE_FOUR_STATE_FILES) --top quagga_xstate_tb > $(SPARE_BUILD)/four-state/reset.log 2>&1 || (tail -5 $(SPARE_BUILD)/four-state/reset.log; exit 1)
	grep "XSTATE PASS" $(SPARE_BUILD)/four-state/reset.log
	! $(RUN_FOUR_STATE) $(SPARE_FOUR_STATE_FILES) --top quagga_xstate_tb +no_reset > $(SPARE_BUILD)/four-state/no_reset.log 2>&1
	grep -q "XSTATE FAIL" $(SPARE_BUILD)/four-state/no_reset.log

# Every check runs, and the target fails if any of them failed.
spare-checks:
	@failed=0; \
	for check in $(SPARE_CHECK_TARGETS); do \
	    $(MAKE) --no-print-directory $$check || { failed=1; echo "$$check FAILED"; }; \
	done; \
	exit $$failed

# SPARE CLOCK-PIN SLEW
# Sign-off's clock-pin slew rule at the typical corner, on the spare flops
# with their gates let go. The bad case holds them to 100 ps, which the
# spare flops of release 1.2 exceed.
SPARE_CLOCK_SLEW = FLOW_BUILD=$(SPARE_BUILD) FINAL_DEF=$(SPARE_FINAL)/$(TOP).def SLEW_SPEF=$(SPARE_CASES)/clock_slew_tt.spef \
	openroad -no_splash -threads $(THREADS) -exit eco/spare/clock_slew.tcl
SPARE_CHECK_TARGETS += spare-clock-slew

.PHONY: spare-clock-slew
spare-clock-slew: $(SPARE_FINAL)/$(TOP).def eco/spare/clock_slew.tcl
	@mkdir -p $(SPARE_CASES)
	$(SPARE_CLOCK_SLEW) > $(SPARE_BUILD)/clock_slew.log 2>&1; status=$$?; grep -E "^(pass|FAIL|read)" $(SPARE_BUILD)/clock_slew.log; exit $$status
	! REUSE_SPEF=1 SLEW_LIMIT=0.100 $(SPARE_CLOCK_SLEW) > $(SPARE_CASES)/clock_slew_strict.log 2>&1
	grep -q "^FAIL tt: spare flop clock-pin slew" $(SPARE_CASES)/clock_slew_strict.log
