# OWN CHECKS
# Release 1.3's checks of the metal-only revision, on its final views. Each
# runs on its real input and then on a bad input made from it, and fails if
# the check fails on the first or passes on the second.
METAL_JOINED = $(foreach name,$(shell awk '$$1 ~ /^spare_/ && $$2 == "SCD" {print $$1}' $(METAL_LIST)),--joined $(name))
METAL_CHECK_TARGETS := metal-list-check metal-manifest metal-chains metal-report metal-pins metal-floorplan \
	metal-skew metal-clock-slew metal-scan metal-four-state

.PHONY: $(METAL_CHECK_TARGETS) metal-checks

# BASE LAYERS
# A metal-only change keeps every cell of the spare revision, fill and taps
# included, with its master, place and orientation, so the final layout
# must match the committed base-layer manifest too.
metal-manifest: $(METAL_FINAL)/$(TOP).def
	@mkdir -p $(METAL_CASES)
	python3 eco/spare/manifest.py compare --def $(METAL_FINAL)/$(TOP).def --manifest $(SPARE_MANIFEST)
	sed -f tests/cases/released_cell_moved.sed $(METAL_FINAL)/$(TOP).def > $(METAL_CASES)/cell_moved.def
	! cmp -s $(METAL_FINAL)/$(TOP).def $(METAL_CASES)/cell_moved.def
	! python3 eco/spare/manifest.py compare --def $(METAL_CASES)/cell_moved.def --manifest $(SPARE_MANIFEST) \
	    > $(METAL_CASES)/cell_moved.log
	grep -q "^moved 1$$" $(METAL_CASES)/cell_moved.log

# SCAN CHAINS
# The joined spare flops must stand in their chains, every other spare flop
# in none. The cases leave the joined flops unnamed, and move a fifth of
# chain 1 to chain 2 in the list.
METAL_CHAIN_CHECK = python3 scripts/check_floorplan.py --chains-only --def $(METAL_FINAL)/$(TOP).def

metal-chains: $(METAL_FINAL)/$(TOP).def $(METAL_BUILD)/scan_chains.txt
	@mkdir -p $(METAL_CASES)
	$(METAL_CHAIN_CHECK) --chains $(METAL_BUILD)/scan_chains.txt $(METAL_JOINED)
	! $(METAL_CHAIN_CHECK) --chains $(METAL_BUILD)/scan_chains.txt > $(METAL_CASES)/not_joined.log
	grep -q "is a spare cell in chain" $(METAL_CASES)/not_joined.log
	python3 tests/cases/scan_chains_unbalanced.py < $(METAL_BUILD)/scan_chains.txt > $(METAL_CASES)/unbalanced.txt
	! $(METAL_CHAIN_CHECK) --chains $(METAL_CASES)/unbalanced.txt $(METAL_JOINED) > $(METAL_CASES)/unbalanced.log
	grep -q "are not balanced" $(METAL_CASES)/unbalanced.log

# SPARE REPORT
# The used spares are held to the connection list, the rest to their ties.
# The cases leave a row out of the list, and untie a spare input.
METAL_REPORT = python3 eco/spare/report.py --clusters $(SPARE_CLUSTERS) $(SPARE_LEFS)

metal-report: $(METAL_FINAL)/$(TOP).def $(METAL_LIST) $(SPARE_CLUSTERS)
	@mkdir -p $(METAL_CASES)
	$(METAL_REPORT) --def $(METAL_FINAL)/$(TOP).def --used $(METAL_LIST) --out $(METAL_BUILD)/spare_report.txt
	sed -f tests/cases/connection_row_left_out.sed $(METAL_LIST) > $(METAL_CASES)/row_left_out.txt
	! $(METAL_REPORT) --def $(METAL_FINAL)/$(TOP).def --used $(METAL_CASES)/row_left_out.txt --out $(METAL_CASES)/row_left_out_report.txt > /dev/null
	grep -q "^FAIL outputs" $(METAL_CASES)/row_left_out_report.txt
	python3 tests/cases/spare_input_untied.py $(METAL_FINAL)/$(TOP).def > $(METAL_CASES)/input_untied.def
	! $(METAL_REPORT) --def $(METAL_CASES)/input_untied.def --used $(METAL_LIST) --out $(METAL_CASES)/input_untied.txt > /dev/null
	grep -q "^FAIL ties" $(METAL_CASES)/input_untied.txt

# PINS AND FLOORPLAN
# Pins are held to the spare revision's final DEF exactly.
metal-pins: $(METAL_FINAL)/$(TOP).def $(METAL_START_DEF)
	@mkdir -p $(METAL_CASES)
	python3 scripts/compare_pins.py --strip-um 0 $(METAL_START_DEF) $(METAL_FINAL)/$(TOP).def
	sed -f tests/cases/strip_pins_moved.sed $(METAL_FINAL)/$(TOP).def > $(METAL_CASES)/pins_moved.def
	! cmp -s $(METAL_FINAL)/$(TOP).def $(METAL_CASES)/pins_moved.def
	! python3 scripts/compare_pins.py --strip-um 0 $(METAL_START_DEF) $(METAL_CASES)/pins_moved.def > $(METAL_CASES)/pins_moved.log
	grep -q "^FAIL north_west_east_unmoved" $(METAL_CASES)/pins_moved.log
	grep -q "^FAIL south_moved_north" $(METAL_CASES)/pins_moved.log

metal-floorplan: $(METAL_FINAL)/$(TOP).def
	@mkdir -p $(METAL_CASES)
	$(MASK_UTILIZATION) --def $(METAL_FINAL)/$(TOP).def
	python3 signoff/power_sources.py --die-bottom $(STRIP_DIE_BOTTOM) --check $(METAL_CONFIG)
	sed -f tests/cases/strip_core_shrunk.sed $(METAL_FINAL)/$(TOP).def > $(METAL_CASES)/core_shrunk.def
	! cmp -s $(METAL_FINAL)/$(TOP).def $(METAL_CASES)/core_shrunk.def
	! $(MASK_UTILIZATION) --def $(METAL_CASES)/core_shrunk.def > $(METAL_CASES)/core_shrunk.log
	grep -q "FAIL utilization" $(METAL_CASES)/core_shrunk.log

# CLOCKS
# Core skew at ss, tt and ff and the spread of the channel port flops, with
# every spare flop timed as if in use. The case sets the skew limit to 0.
METAL_SKEW = SPARE_CLOCKS=1 FLOW_BUILD=$(METAL_BUILD) FINAL_DEF=$(METAL_FINAL)/$(TOP).def SPEF_DIR=$(METAL_BUILD)/skew \
	openroad -no_splash -threads $(THREADS) -exit scripts/check_clock_skew.tcl

metal-skew: $(METAL_FINAL)/$(TOP).def
	$(METAL_SKEW) > $(METAL_BUILD)/skew.log 2>&1; status=$$?; grep -E "^(pass|FAIL)" $(METAL_BUILD)/skew.log; exit $$status
	! SKEW_LIMITS=tests/cases/clock_skew_limit_zero.tcl REUSE_SPEF=1 $(METAL_SKEW) > $(METAL_BUILD)/skew_case.log 2>&1
	grep -q "^FAIL" $(METAL_BUILD)/skew_case.log

# Sign-off now sees the flops on the two enabled spare gates. The rest stay
# behind tied enables, and are held to sign-off's clock-pin slew rule here.
METAL_CLOCK_SLEW = FLOW_BUILD=$(METAL_BUILD) FINAL_DEF=$(METAL_FINAL)/$(TOP).def SLEW_SPEF=$(METAL_CASES)/clock_slew_tt.spef \
	openroad -no_splash -threads $(THREADS) -exit eco/spare/clock_slew.tcl

metal-clock-slew: $(METAL_FINAL)/$(TOP).def eco/spare/clock_slew.tcl
	@mkdir -p $(METAL_CASES)
	$(METAL_CLOCK_SLEW) > $(METAL_BUILD)/clock_slew.log 2>&1; status=$$?; grep -E "^(pass|FAIL|read)" $(METAL_BUILD)/clock_slew.log; exit $$status
	! REUSE_SPEF=1 SLEW_LIMIT=0.100 $(METAL_CLOCK_SLEW) > $(METAL_CASES)/clock_slew_strict.log 2>&1
	grep -q "^FAIL tt: spare flop clock-pin slew" $(METAL_CASES)/clock_slew_strict.log

# SCAN SHIFT
# Every chain, the two joined spare flops included, shifts a pattern in
# exactly its length. The case ties one scan input of chain 3 low.
metal-scan: $(METAL_FINAL)/$(TOP).v $(METAL_BUILD)/scan_chains.txt
	@mkdir -p $(METAL_BUILD)/scan
	$(RUN_SCAN_SHIFT) $(SCAN_FILES) $(METAL_FINAL)/$(TOP).v --top scan_shift_tb $(call chain_lengths,$(METAL_BUILD)/scan_chains.txt) \
	    > $(METAL_BUILD)/scan/shift.log 2>&1; status=$$?; grep "^scan:" $(METAL_BUILD)/scan/shift.log; exit $$status
	sed -f tests/cases/scan_chain_cut.sed $(METAL_FINAL)/$(TOP).v > $(METAL_BUILD)/scan/cut.v
	! cmp -s $(METAL_FINAL)/$(TOP).v $(METAL_BUILD)/scan/cut.v
	! $(RUN_SCAN_SHIFT) $(SCAN_FILES) $(METAL_BUILD)/scan/cut.v --top scan_shift_tb $(call chain_lengths,$(METAL_BUILD)/scan_chains.txt) \
	    > $(METAL_BUILD)/scan/cut.log 2>&1
	grep -q "chains do not shift" $(METAL_BUILD)/scan/cut.log

# FOUR-STATE RESET
# The 1.3 copy's bench runs on the final netlist with the kit's cell models.
# Without reset it must fail.
METAL_FOUR_STATE_FILES = -v $(KIT_MODELS)/primitives.v -v $(KIT_MODELS)/sky130_fd_sc_hd.v \
	$(METAL_SRC)/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $(METAL_SRC)/tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v \
	$(METAL_FINAL)/$(TOP).v $(METAL_SRC)/tb/quagga_xstate_tb.sv

metal-four-state: $(METAL_FINAL)/$(TOP).v $(METAL_SRC)/design.json
	@mkdir -p $(METAL_BUILD)/four-state
	$(RUN_FOUR_STATE) $(METAL_FOUR_STATE_FILES) --top quagga_xstate_tb > $(METAL_BUILD)/four-state/reset.log 2>&1 || (tail -5 $(METAL_BUILD)/four-state/reset.log; exit 1)
	grep "XSTATE PASS" $(METAL_BUILD)/four-state/reset.log
	! $(RUN_FOUR_STATE) $(METAL_FOUR_STATE_FILES) --top quagga_xstate_tb +no_reset > $(METAL_BUILD)/four-state/no_reset.log 2>&1
	grep -q "XSTATE FAIL" $(METAL_BUILD)/four-state/no_reset.log

# Every check runs, and the target fails if any of them failed.
metal-checks:
	@failed=0; \
	for check in $(METAL_CHECK_TARGETS); do \
	    $(MAKE) --no-print-directory $$check || { failed=1; echo "$$check FAILED"; }; \
	done; \
	exit $$failed
