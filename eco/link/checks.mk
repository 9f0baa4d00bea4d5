# OWN CHECKS
# The checks of release 1.3's metal-only revision, on the final views of the
# link reset mend. Each runs on its real input and then on a bad input made
# from it, and fails if the check fails on the first or passes on the second.
LINK_CASES = $(LINK_BUILD)/cases
LINK_JOINED = $(foreach name,$(shell awk '$$1 ~ /^spare_/ && $$2 == "SCD" {print $$1}' $(METAL_LIST) $(LINK_LIST)),--joined $(name))
LINK_CHECK_TARGETS := link-bench-case link-list-check link-manifest link-chains link-report link-pins link-floorplan \
	link-skew link-clock-slew link-scan link-four-state

.PHONY: $(LINK_CHECK_TARGETS) link-checks

# LINK-EDGE CASE
# The link-edge run passes on the delivered copy and fails on a copy whose
# input stage is cleared on the same edge as pix_ready, as before the mend.
# The bench's verdict is its last BENCH line, since the simulator exits 0
# either way.
LINK_TIMESCALE = $(shell python3 fast/bench_runs.py timescale $(LINK_SRC))
LINK_UNMENDED_SRC := $(LINK_CASES)/unmended/src
include tools/link.mk

link-bench-case: $(LINK_SRC)/design.json fast/bench_runs.py tests/cases/link_reset_unmended.sed
	@mkdir -p $(LINK_CASES)
	run=$$(python3 fast/bench_runs.py plusargs $(LINK_SRC) --select +test=linkedge) && \
	    $(RUN_LINK_BENCH) $$(python3 fast/bench_runs.py files $(LINK_SRC)) $$run > $(LINK_CASES)/linkedge.log 2>&1; \
	    status=$$?; grep "^BENCH" $(LINK_CASES)/linkedge.log; exit $$status
	grep -q "^BENCH PASS" $(LINK_CASES)/linkedge.log
	rm -rf $(LINK_UNMENDED_SRC) && mkdir -p $(LINK_UNMENDED_SRC)
	cp -r $(LINK_SRC)/. $(LINK_UNMENDED_SRC)/
	sed -i 's#"$(LINK_SRC)/#"$(LINK_UNMENDED_SRC)/#' $(LINK_UNMENDED_SRC)/design.json
	sed -i -f tests/cases/link_reset_unmended.sed $(LINK_UNMENDED_SRC)/rtl/quagga_input.sv
	! cmp -s $(LINK_SRC)/rtl/quagga_input.sv $(LINK_UNMENDED_SRC)/rtl/quagga_input.sv
	run=$$(python3 fast/bench_runs.py plusargs $(LINK_UNMENDED_SRC) --select +test=linkedge) && \
	    $(RUN_LINK_BENCH) $$(python3 fast/bench_runs.py files $(LINK_UNMENDED_SRC)) $$run > $(LINK_CASES)/unmended.log 2>&1
	! grep -q "^BENCH PASS" $(LINK_CASES)/unmended.log
	grep -m 3 "^BENCH FAIL linkedge_" $(LINK_CASES)/unmended.log

# CONNECTION LIST
# The netlist difference between the released layout and this one must
# equal the list, and every net that it names must have one driver.
LINK_LIST_CHECK = python3 eco/metal/list_check.py --start $(LINK_START_DEF) --def $(LINK_FINAL)/$(TOP).def

link-list-check: $(LINK_FINAL)/$(TOP).def $(LINK_LIST) eco/metal/list_check.py
	@mkdir -p $(LINK_CASES)
	$(LINK_LIST_CHECK) --list $(LINK_LIST)
	sed -f tests/cases/link_row_left_out.sed $(LINK_LIST) > $(LINK_CASES)/row_left_out.txt
	! cmp -s $(LINK_LIST) $(LINK_CASES)/row_left_out.txt
	! $(LINK_LIST_CHECK) --list $(LINK_CASES)/row_left_out.txt > $(LINK_CASES)/row_left_out.log
	grep -q "^FAIL spare_03_nand0/Y moved from - to link_eco_core_idle_reset_n, which the list does not say" $(LINK_CASES)/row_left_out.log

# BASE LAYERS
# Every cell of the spare revision keeps its master, place and orientation.
link-manifest: $(LINK_FINAL)/$(TOP).def
	@mkdir -p $(LINK_CASES)
	python3 eco/spare/manifest.py compare --def $(LINK_FINAL)/$(TOP).def --manifest $(SPARE_MANIFEST)
	sed -f tests/cases/released_cell_moved.sed $(LINK_FINAL)/$(TOP).def > $(LINK_CASES)/cell_moved.def
	! cmp -s $(LINK_FINAL)/$(TOP).def $(LINK_CASES)/cell_moved.def
	! python3 eco/spare/manifest.py compare --def $(LINK_CASES)/cell_moved.def --manifest $(SPARE_MANIFEST) \
	    > $(LINK_CASES)/cell_moved.log
	grep -q "^moved 1$$" $(LINK_CASES)/cell_moved.log

# SCAN CHAINS
LINK_CHAIN_CHECK = python3 scripts/check_floorplan.py --chains-only --def $(LINK_FINAL)/$(TOP).def

link-chains: $(LINK_FINAL)/$(TOP).def $(LINK_BUILD)/scan_chains.txt
	@mkdir -p $(LINK_CASES)
	$(LINK_CHAIN_CHECK) --chains $(LINK_BUILD)/scan_chains.txt $(LINK_JOINED)
	! $(LINK_CHAIN_CHECK) --chains $(LINK_BUILD)/scan_chains.txt > $(LINK_CASES)/not_joined.log
	grep -q "is a spare cell in chain" $(LINK_CASES)/not_joined.log
	python3 tests/cases/scan_chains_unbalanced.py < $(LINK_BUILD)/scan_chains.txt > $(LINK_CASES)/unbalanced.txt
	! $(LINK_CHAIN_CHECK) --chains $(LINK_CASES)/unbalanced.txt $(LINK_JOINED) > $(LINK_CASES)/unbalanced.log
	grep -q "are not balanced" $(LINK_CASES)/unbalanced.log

# SPARE REPORT
# The spares of both changes are held to their lists, the rest to their ties.
link-report: $(LINK_FINAL)/$(TOP).def $(LINK_BUILD)/used_connections.txt $(SPARE_CLUSTERS)
	@mkdir -p $(LINK_CASES)
	$(METAL_REPORT) --def $(LINK_FINAL)/$(TOP).def --used $(LINK_BUILD)/used_connections.txt --out $(LINK_BUILD)/spare_report.txt
	sed -f tests/cases/link_row_left_out.sed $(LINK_BUILD)/used_connections.txt > $(LINK_CASES)/used_row_left_out.txt
	! $(METAL_REPORT) --def $(LINK_FINAL)/$(TOP).def --used $(LINK_CASES)/used_row_left_out.txt --out $(LINK_CASES)/row_left_out_report.txt > /dev/null
	grep -q "^FAIL outputs" $(LINK_CASES)/row_left_out_report.txt
	python3 tests/cases/spare_input_untied.py $(LINK_FINAL)/$(TOP).def > $(LINK_CASES)/input_untied.def
	! $(METAL_REPORT) --def $(LINK_CASES)/input_untied.def --used $(LINK_BUILD)/used_connections.txt --out $(LINK_CASES)/input_untied.txt > /dev/null
	grep -q "^FAIL ties" $(LINK_CASES)/input_untied.txt

# PINS AND FLOORPLAN
# Pins are held to the released layout exactly.
link-pins: $(LINK_FINAL)/$(TOP).def $(LINK_START_DEF)
	@mkdir -p $(LINK_CASES)
	python3 scripts/compare_pins.py --strip-um 0 $(LINK_START_DEF) $(LINK_FINAL)/$(TOP).def
	sed -f tests/cases/strip_pins_moved.sed $(LINK_FINAL)/$(TOP).def > $(LINK_CASES)/pins_moved.def
	! cmp -s $(LINK_FINAL)/$(TOP).def $(LINK_CASES)/pins_moved.def
	! python3 scripts/compare_pins.py --strip-um 0 $(LINK_START_DEF) $(LINK_CASES)/pins_moved.def > $(LINK_CASES)/pins_moved.log
	grep -q "^FAIL north_west_east_unmoved" $(LINK_CASES)/pins_moved.log
	grep -q "^FAIL south_moved_north" $(LINK_CASES)/pins_moved.log

link-floorplan: $(LINK_FINAL)/$(TOP).def
	@mkdir -p $(LINK_CASES)
	$(MASK_UTILIZATION) --def $(LINK_FINAL)/$(TOP).def
	python3 signoff/power_sources.py --die-bottom $(STRIP_DIE_BOTTOM) --check $(LINK_CONFIG)
	sed -f tests/cases/strip_core_shrunk.sed $(LINK_FINAL)/$(TOP).def > $(LINK_CASES)/core_shrunk.def
	! cmp -s $(LINK_FINAL)/$(TOP).def $(LINK_CASES)/core_shrunk.def
	! $(MASK_UTILIZATION) --def $(LINK_CASES)/core_shrunk.def > $(LINK_CASES)/core_shrunk.log
	grep -q "FAIL utilization" $(LINK_CASES)/core_shrunk.log

# CLOCKS
# Core skew at ss, tt and ff and the spread of the channel port flops, with
# every spare flop timed as if in use, and the clock-pin slew of the spare
# flops that sign-off does not time.
LINK_SKEW = SPARE_CLOCKS=1 FLOW_BUILD=$(LINK_BUILD) FINAL_DEF=$(LINK_FINAL)/$(TOP).def SPEF_DIR=$(LINK_BUILD)/skew \
	openroad -no_splash -threads $(THREADS) -exit scripts/check_clock_skew.tcl

link-skew: $(LINK_FINAL)/$(TOP).def
	$(LINK_SKEW) > $(LINK_BUILD)/skew.log 2>&1; status=$$?; grep -E "^(pass|FAIL)" $(LINK_BUILD)/skew.log; exit $$status
	! SKEW_LIMITS=tests/cases/clock_skew_limit_zero.tcl REUSE_SPEF=1 $(LINK_SKEW) > $(LINK_BUILD)/skew_case.log 2>&1
	grep -q "^FAIL" $(LINK_BUILD)/skew_case.log

LINK_CLOCK_SLEW = FLOW_BUILD=$(LINK_BUILD) FINAL_DEF=$(LINK_FINAL)/$(TOP).def SLEW_SPEF=$(LINK_CASES)/clock_slew_tt.spef \
	openroad -no_splash -threads $(THREADS) -exit eco/spare/clock_slew.tcl

link-clock-slew: $(LINK_FINAL)/$(TOP).def eco/spare/clock_slew.tcl
	@mkdir -p $(LINK_CASES)
	$(LINK_CLOCK_SLEW) > $(LINK_BUILD)/clock_slew.log 2>&1; status=$$?; grep -E "^(pass|FAIL|read)" $(LINK_BUILD)/clock_slew.log; exit $$status
	! REUSE_SPEF=1 SLEW_LIMIT=0.100 $(LINK_CLOCK_SLEW) > $(LINK_CASES)/clock_slew_strict.log 2>&1
	grep -q "^FAIL tt: spare flop clock-pin slew" $(LINK_CASES)/clock_slew_strict.log

# SCAN SHIFT
link-scan: $(LINK_FINAL)/$(TOP).v $(LINK_BUILD)/scan_chains.txt
	@mkdir -p $(LINK_BUILD)/scan
	$(RUN_SCAN_SHIFT) $(SCAN_FILES) $(LINK_FINAL)/$(TOP).v --top scan_shift_tb $(call chain_lengths,$(LINK_BUILD)/scan_chains.txt) \
	    > $(LINK_BUILD)/scan/shift.log 2>&1; status=$$?; grep "^scan:" $(LINK_BUILD)/scan/shift.log; exit $$status
	sed -f tests/cases/scan_chain_cut.sed $(LINK_FINAL)/$(TOP).v > $(LINK_BUILD)/scan/cut.v
	! cmp -s $(LINK_FINAL)/$(TOP).v $(LINK_BUILD)/scan/cut.v
	! $(RUN_SCAN_SHIFT) $(SCAN_FILES) $(LINK_BUILD)/scan/cut.v --top scan_shift_tb $(call chain_lengths,$(LINK_BUILD)/scan_chains.txt) \
	    > $(LINK_BUILD)/scan/cut.log 2>&1
	grep -q "chains do not shift" $(LINK_BUILD)/scan/cut.log

# FOUR-STATE RESET
# The delivered copy's four-state bench on the final netlist with the kit's
# cell models. Without reset it must fail.
LINK_FOUR_STATE_FILES = -v $(KIT_MODELS)/primitives.v -v $(KIT_MODELS)/sky130_fd_sc_hd.v \
	$(LINK_SRC)/tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v $(LINK_SRC)/tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v \
	$(LINK_FINAL)/$(TOP).v $(LINK_SRC)/tb/quagga_xstate_tb.sv

link-four-state: $(LINK_FINAL)/$(TOP).v $(LINK_SRC)/design.json
	@mkdir -p $(LINK_BUILD)/four-state
	$(RUN_FOUR_STATE) $(LINK_FOUR_STATE_FILES) --top quagga_xstate_tb > $(LINK_BUILD)/four-state/reset.log 2>&1 || (tail -5 $(LINK_BUILD)/four-state/reset.log; exit 1)
	grep "XSTATE PASS" $(LINK_BUILD)/four-state/reset.log
	! $(RUN_FOUR_STATE) $(LINK_FOUR_STATE_FILES) --top quagga_xstate_tb +no_reset > $(LINK_BUILD)/four-state/no_reset.log 2>&1
	grep -q "XSTATE FAIL" $(LINK_BUILD)/four-state/no_reset.log

# Every check runs, and the target fails if any of them failed.
link-checks:
	@failed=0; \
	for check in $(LINK_CHECK_TARGETS); do \
	    $(MAKE) --no-print-directory $$check || { failed=1; echo "$$check FAILED"; }; \
	done; \
	exit $$failed
