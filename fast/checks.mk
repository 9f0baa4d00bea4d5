# OWN CHECKS
# The checks of the 100 MHz grade on its final views. Each runs on its real
# input and then on a bad input made from it, and fails if the check fails
# on the first or passes on the second.
FAST_CASES = $(FAST_BUILD)/cases
FAST_CONFIG := signoff/$(TOP)_fast.toml
FAST_CLUSTERS := fast/clusters.txt
FAST_DROP_IN_DEF := $(LINK_FINAL)/$(TOP).def
FAST_CHECK_ENV = BLOCK_SETTINGS=fast/settings.tcl FLOW_BUILD=$(FAST_BUILD) FINAL_DEF=$(FAST_FINAL)/$(TOP).def
FAST_CHECK_TARGETS := fast-compare fast-reset-assertion fast-pins fast-floorplan fast-chains fast-report \
	fast-skew fast-clock-slew fast-scan fast-four-state

.PHONY: $(FAST_CHECK_TARGETS) fast-checks

$(FAST_BUILD)/scan_chains.txt: $(FAST_BUILD)/4_stitch.odb ;

# PINS
# The grade is a drop-in for the metal-only revision, so every pin keeps
# that layout's place and shape.
fast-pins: $(FAST_FINAL)/$(TOP).def $(FAST_DROP_IN_DEF)
	@mkdir -p $(FAST_CASES)
	python3 scripts/compare_pins.py --strip-um 0 $(FAST_DROP_IN_DEF) $(FAST_FINAL)/$(TOP).def
	sed -f tests/cases/strip_pins_moved.sed $(FAST_FINAL)/$(TOP).def > $(FAST_CASES)/pins_moved.def
	! cmp -s $(FAST_FINAL)/$(TOP).def $(FAST_CASES)/pins_moved.def
	! python3 scripts/compare_pins.py --strip-um 0 $(FAST_DROP_IN_DEF) $(FAST_CASES)/pins_moved.def > $(FAST_CASES)/pins_moved.log
	grep -q "^FAIL north_west_east_unmoved" $(FAST_CASES)/pins_moved.log
	grep -q "^FAIL south_moved_north" $(FAST_CASES)/pins_moved.log

# FLOORPLAN
# Pin sides, keep-outs, macro orientation, chains and routing layers on the
# placed DEF, utilization on the final one, and the supply feeds of the
# configuration. The cases drop the rows below y = 300 um, and move a scan
# pin below the northern 85% of the west edge.
FAST_FLOORPLAN = python3 scripts/check_floorplan.py --chains $(FAST_BUILD)/scan_chains.txt \
	--lef $(CELL_LEF) $(foreach sram,$(SRAMS),--lef $(VIEWS)/$(sram).lef)
FAST_UTILIZATION = $(FAST_FLOORPLAN) --utilization-only

fast-floorplan: $(FAST_FINAL)/$(TOP).def $(FAST_BUILD)/5_place.def $(FAST_BUILD)/scan_chains.txt
	@mkdir -p $(FAST_CASES)
	$(FAST_FLOORPLAN) --def $(FAST_BUILD)/5_place.def
	$(FAST_UTILIZATION) --def $(FAST_FINAL)/$(TOP).def
	python3 signoff/power_sources.py --die-bottom $(STRIP_DIE_BOTTOM) --check $(FAST_CONFIG)
	sed -f tests/cases/strip_core_shrunk.sed $(FAST_FINAL)/$(TOP).def > $(FAST_CASES)/core_shrunk.def
	! cmp -s $(FAST_FINAL)/$(TOP).def $(FAST_CASES)/core_shrunk.def
	! $(FAST_UTILIZATION) --def $(FAST_CASES)/core_shrunk.def > $(FAST_CASES)/core_shrunk.log
	grep -q "FAIL utilization" $(FAST_CASES)/core_shrunk.log
	sed -f tests/cases/scan_pin_below_northern_share.sed flow/quagga_lsc.pins > $(FAST_CASES)/scan_pin_below.pins
	! cmp -s flow/quagga_lsc.pins $(FAST_CASES)/scan_pin_below.pins
	! $(FAST_FLOORPLAN) --def $(FAST_BUILD)/5_place.def --pins $(FAST_CASES)/scan_pin_below.pins > $(FAST_CASES)/scan_pin_below.log

# SCAN CHAINS
# Balance of chains 1 to 7, and no spare flop in a chain. The cases stitch
# a spare flop into chain 1, and move a fifth of chain 1 to chain 2.
FAST_CHAIN_CHECK = python3 scripts/check_floorplan.py --chains-only

fast-chains: $(FAST_FINAL)/$(TOP).def $(FAST_BUILD)/scan_chains.txt
	@mkdir -p $(FAST_CASES)
	$(FAST_CHAIN_CHECK) --def $(FAST_FINAL)/$(TOP).def --chains $(FAST_BUILD)/scan_chains.txt
	python3 tests/cases/spare_flop_in_chain.py $(FAST_FINAL)/$(TOP).def $(FAST_BUILD)/scan_chains.txt \
	    $(FAST_CASES)/spare_in_chain.def $(FAST_CASES)/spare_in_chain.txt
	! $(FAST_CHAIN_CHECK) --def $(FAST_CASES)/spare_in_chain.def --chains $(FAST_CASES)/spare_in_chain.txt \
	    > $(FAST_CASES)/spare_in_chain.log
	grep -q "is a spare cell in chain 1" $(FAST_CASES)/spare_in_chain.log
	python3 tests/cases/scan_chains_unbalanced.py < $(FAST_BUILD)/scan_chains.txt > $(FAST_CASES)/unbalanced.txt
	! $(FAST_CHAIN_CHECK) --def $(FAST_FINAL)/$(TOP).def --chains $(FAST_CASES)/unbalanced.txt > $(FAST_CASES)/unbalanced.log
	grep -q "are not balanced" $(FAST_CASES)/unbalanced.log

# SPARE CELLS
# Contents, reach, ties and clocks of the clusters. The cases take a spare
# NAND out, and untie a spare input.
FAST_SPARE_REPORT = python3 eco/spare/report.py --clusters $(FAST_CLUSTERS) $(SPARE_LEFS)

fast-report: $(FAST_FINAL)/$(TOP).def $(FAST_CLUSTERS)
	@mkdir -p $(FAST_CASES)
	$(FAST_SPARE_REPORT) --def $(FAST_FINAL)/$(TOP).def --out $(FAST_BUILD)/spare_report.txt
	sed -f tests/cases/spare_cell_removed.sed $(FAST_FINAL)/$(TOP).def > $(FAST_CASES)/cell_removed.def
	! cmp -s $(FAST_FINAL)/$(TOP).def $(FAST_CASES)/cell_removed.def
	! $(FAST_SPARE_REPORT) --def $(FAST_CASES)/cell_removed.def --out $(FAST_CASES)/cell_removed.txt > /dev/null
	grep -q "^FAIL content" $(FAST_CASES)/cell_removed.txt
	python3 tests/cases/spare_input_untied.py $(FAST_FINAL)/$(TOP).def > $(FAST_CASES)/input_untied.def
	! $(FAST_SPARE_REPORT) --def $(FAST_CASES)/input_untied.def --out $(FAST_CASES)/input_untied.txt > /dev/null
	grep -q "^FAIL ties" $(FAST_CASES)/input_untied.txt

# CLOCKS
# Core skew at ss, tt and ff and the spread of the channel port flops, with
# every spare flop timed as if in use, then the spare flops' clock-pin slew
# at tt. The cases set the skew limit to 0 and the slew limit to 100 ps.
FAST_SKEW = SPARE_CLOCKS=1 $(FAST_CHECK_ENV) SPEF_DIR=$(FAST_BUILD)/skew \
	openroad -no_splash -threads $(THREADS) -exit scripts/check_clock_skew.tcl

fast-skew: $(FAST_FINAL)/$(TOP).def
	$(FAST_SKEW) > $(FAST_BUILD)/skew.log 2>&1; status=$$?; grep -E "^(pass|FAIL)" $(FAST_BUILD)/skew.log; exit $$status
	! SKEW_LIMITS=tests/cases/clock_skew_limit_zero.tcl REUSE_SPEF=1 $(FAST_SKEW) > $(FAST_BUILD)/skew_case.log 2>&1
	grep -q "^FAIL" $(FAST_BUILD)/skew_case.log

FAST_CLOCK_SLEW = $(FAST_CHECK_ENV) SLEW_SPEF=$(FAST_CASES)/clock_slew_tt.spef \
	openroad -no_splash -threads $(THREADS) -exit eco/spare/clock_slew.tcl

fast-clock-slew: $(FAST_FINAL)/$(TOP).def eco/spare/clock_slew.tcl
	@mkdir -p $(FAST_CASES)
	$(FAST_CLOCK_SLEW) > $(FAST_BUILD)/clock_slew.log 2>&1; status=$$?; grep -E "^(pass|FAIL|read)" $(FAST_BUILD)/clock_slew.log; exit $$status
	! REUSE_SPEF=1 SLEW_LIMIT=0.100 $(FAST_CLOCK_SLEW) > $(FAST_CASES)/clock_slew_strict.log 2>&1
	grep -q "^FAIL tt: spare flop clock-pin slew" $(FAST_CASES)/clock_slew_strict.log

# SCAN SHIFT
# Every chain shifts a pattern in exactly its length. The case ties one
# scan input of chain 3 low.
fast-scan: $(FAST_FINAL)/$(TOP).v $(FAST_BUILD)/scan_chains.txt
	@mkdir -p $(FAST_BUILD)/scan
	$(RUN_SCAN_SHIFT) $(SCAN_FILES) $(FAST_FINAL)/$(TOP).v --top scan_shift_tb $(call chain_lengths,$(FAST_BUILD)/scan_chains.txt) \
	    > $(FAST_BUILD)/scan/shift.log 2>&1; status=$$?; grep "^scan:" $(FAST_BUILD)/scan/shift.log; exit $$status
	sed -f tests/cases/scan_chain_cut.sed $(FAST_FINAL)/$(TOP).v > $(FAST_BUILD)/scan/cut.v
	! cmp -s $(FAST_FINAL)/$(TOP).v $(FAST_BUILD)/scan/cut.v
	! $(RUN_SCAN_SHIFT) $(SCAN_FILES) $(FAST_BUILD)/scan/cut.v --top scan_shift_tb $(call chain_lengths,$(FAST_BUILD)/scan_chains.txt) \
	    > $(FAST_BUILD)/scan/cut.log 2>&1
	grep -q "chains do not shift" $(FAST_BUILD)/scan/cut.log

# FOUR-STATE RESET
# The fast copy's bench runs on the final netlist with the kit's cell
# models. Without reset it must fail.
FAST_FOUR_STATE_FILES = -v $(KIT_MODELS)/primitives.v -v $(KIT_MODELS)/sky130_fd_sc_hd.v \
	$(FAST_SRC)/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $(FAST_SRC)/tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v \
	$(FAST_FINAL)/$(TOP).v $(FAST_SRC)/tb/quagga_xstate_tb.sv

fast-four-state: $(FAST_FINAL)/$(TOP).v $(FAST_SRC)/design.json
	@mkdir -p $(FAST_BUILD)/four-state
	$(RUN_FOUR_STATE) $(FAST_FOUR_STATE_FILES) --top quagga_xstate_tb > $(FAST_BUILD)/four-state/reset.log 2>&1 || (tail -5 $(FAST_BUILD)/four-state/reset.log; exit 1)
	grep "XSTATE PASS" $(FAST_BUILD)/four-state/reset.log
	! $(RUN_FOUR_STATE) $(FAST_FOUR_STATE_FILES) --top quagga_xstate_tb +no_reset > $(FAST_BUILD)/four-state/no_reset.log 2>&1
	grep -q "XSTATE FAIL" $(FAST_BUILD)/four-state/no_reset.log

# Every check runs, and the target fails if any of them failed.
fast-checks:
	@failed=0; \
	for check in $(FAST_CHECK_TARGETS); do \
	    $(MAKE) --no-print-directory $$check || { failed=1; echo "$$check FAILED"; }; \
	done; \
	exit $$failed

# SIGN-OFF
# Every step runs, and the target fails if any of them failed.
.PHONY: fast-signoff
fast-signoff: fast fast-synth
	@failed=0; \
	signoff run $(FAST_CONFIG) $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || failed=1; \
	$(MAKE) --no-print-directory fast-checks || failed=1; \
	exit $$failed

# AREA BY KIND
# Cell area of the grade by kind beside release 1.3's final layout.
.PHONY: fast-area-report
fast-area-report: $(FAST_FINAL)/$(TOP).def $(FAST_DROP_IN_DEF) fast/area_report.py
	python3 fast/area_report.py --reference $(FAST_DROP_IN_DEF) --def $(FAST_FINAL)/$(TOP).def $(SPARE_LEFS) \
	    | tee $(FAST_BUILD)/area_by_kind.txt
