include tools/simulation.mk

# CONTINUOUS INTEGRATION
# Every step runs even when an earlier one failed, and the last line counts
# them, so that one log shows every miss.
CHECK_STEPS := functions spare-lock place equivalence early floorplan four-state frame
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: check check-functions check-function check-mask-function check-spare-lock check-metal-function check-fast-function check-place check-equivalence check-early check-four-state check-frame

check:
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	    if $(MAKE) --no-print-directory check-$$step; then \
	        passed=$$((passed + 1)); echo "CHECK $$step passed"; \
	    else \
	        failed=$$((failed + 1)); echo "CHECK $$step FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# The checks of the RTL and bench of release 1.0, of release 1.1's copy, of
# the delivered copy and of the fast copy are independent, and run side by side to
# keep CI short.
check-functions:
	$(MAKE) --no-print-directory -k -j 4 --output-sync=target check-function check-mask-function check-metal-function \
	    check-fast-function

check-function:
	signoff run signoff/$(TOP).toml --only $(FUNCTION_CHECKS) --out build/signoff-function

# The mask revision's RTL and bench are the patched copy's.
check-mask-function: mask-source
	signoff run signoff/$(TOP)_mask.toml --only lock,design,bench --out build/signoff-mask-function

# The spare revision adds no RTL or bench of its own, so only its locked
# files and limits are checked here.
check-spare-lock:
	signoff run signoff/$(TOP)_strip_spare.toml --only lock --out build/signoff-spare-lock

# The block that goes into the chip takes the delivered copy's RTL and bench.
check-metal-function: link-source
	signoff run signoff/$(TOP)_strip_metal.toml --only lock,design,bench --out build/signoff-metal-function

# The 100 MHz grade's RTL and bench are the fast copy's, with its own lock.
check-fast-function: fast-source
	signoff run signoff/$(TOP)_fast.toml --only lock,design,bench --out build/signoff-fast-function

check-place: place

check-equivalence: equivalence-place

check-early: $(BUILD)/5_place.def
	signoff run signoff/$(TOP).toml --early $(BUILD)/5_place.def --out build/signoff-early

# FOUR-STATE CHECK
# No control output may be unknown once reset has acted. The same bench
# without reset must fail, which shows that the check can see an unknown.
KIT_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
FOUR_STATE_FILES = $(RTL_FILES) -v $(KIT_MODELS)/primitives.v -v $(KIT_MODELS)/sky130_fd_sc_hd.v \
	tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v tb/models/sky130_sram_1kbyte_1rw1r_8x1024_8.v tb/quagga_xstate_tb.sv

check-four-state:
	@mkdir -p build/four-state
	$(RUN_FOUR_STATE) $(FOUR_STATE_FILES) --top quagga_xstate_tb > build/four-state/reset.log 2>&1 || (tail -5 build/four-state/reset.log; exit 1)
	grep -q "XSTATE PASS" build/four-state/reset.log
	! $(RUN_FOUR_STATE) $(FOUR_STATE_FILES) --top quagga_xstate_tb +no_reset > build/four-state/no_reset.log 2>&1
	grep -q "XSTATE FAIL" build/four-state/no_reset.log

# FRAME CHECKS
# Two bench runs beside sign-off's. The completion bench holds FRAME_WAITING
# to the core cycles after a frame's last pixel that the specification gives,
# and the whole-frame run takes the bench's startup test through subframe 65,
# past both ends of the order of L bits. The bench's own run list stays as it
# is, because release 1.1's patch edits it and its runs must stay under 40
# seconds together. Each run passes on the RTL and on the delivered copy, and
# fails on a copy of the RTL that its case under tests/cases changes. The
# simulator exits 0 on a failed bench, so its last BENCH line is the verdict.
FRAME_CASES := build/frame-cases
FRAME_TIMESCALE = $(shell python3 fast/bench_runs.py timescale .)
COMPLETION_BENCH := tests/quagga_completion_tb.sv
COMPLETION_RUN := +seed=1
WHOLE_FRAME_RUN := +test=startup +seed=8 +subframes=66
DRAIN_CASE_SRC := $(FRAME_CASES)/drain_inverted/src
LOW_BIT_CASE_SRC := $(FRAME_CASES)/low_bit_last_subframe/src

# Copy, log, bench top, own bench, plusargs.
define frame_run
	files=$$(python3 fast/bench_runs.py files $(1) $(4)) && \
	    $(RUN_FRAME_BENCH) --top $(3) $$files $(5) > $(2) 2>&1; status=$$?; grep "^BENCH" $(2) | tail -n 3; exit $$status
endef

define frame_passed
	test "$$(grep '^BENCH' $(1) | tail -n 1)" = "BENCH PASS"
endef

# Folder of the copy, the case and the file that it changes.
define frame_case_copy
	rm -rf $(1) && mkdir -p $(1)
	cp -r rtl tb design.json $(1)/
	sed -i 's#"\(rtl\|tb\)/#"$(1)/\1/#' $(1)/design.json
	sed -i -f $(2) $(1)/$(3)
	! cmp -s $(3) $(1)/$(3)
endef

check-frame: link-source fast/bench_runs.py $(COMPLETION_BENCH) tests/cases/corner_turn_drain_inverted.sed \
	tests/cases/scheduler_low_bit_last_subframe.sed
	@mkdir -p $(FRAME_CASES)
	$(call frame_run,.,$(FRAME_CASES)/completion.log,quagga_completion_tb,--bench $(COMPLETION_BENCH),$(COMPLETION_RUN))
	$(call frame_passed,$(FRAME_CASES)/completion.log)
	$(call frame_run,$(LINK_SRC),$(FRAME_CASES)/completion_delivered.log,quagga_completion_tb,--bench $(COMPLETION_BENCH),$(COMPLETION_RUN))
	$(call frame_passed,$(FRAME_CASES)/completion_delivered.log)
	$(call frame_run,.,$(FRAME_CASES)/whole_frame.log,quagga_tb,,$(WHOLE_FRAME_RUN))
	$(call frame_passed,$(FRAME_CASES)/whole_frame.log)
	$(call frame_run,$(LINK_SRC),$(FRAME_CASES)/whole_frame_delivered.log,quagga_tb,,$(WHOLE_FRAME_RUN))
	$(call frame_passed,$(FRAME_CASES)/whole_frame_delivered.log)
	$(call frame_case_copy,$(DRAIN_CASE_SRC),tests/cases/corner_turn_drain_inverted.sed,rtl/quagga_corner_turn.sv)
	$(call frame_run,$(DRAIN_CASE_SRC),$(FRAME_CASES)/drain_inverted.log,quagga_completion_tb,--bench $(COMPLETION_BENCH),$(COMPLETION_RUN))
	grep -q "^BENCH FAIL completion .*: FRAME_WAITING low" $(FRAME_CASES)/drain_inverted.log
	! $(call frame_passed,$(FRAME_CASES)/drain_inverted.log)
	$(call frame_case_copy,$(LOW_BIT_CASE_SRC),tests/cases/scheduler_low_bit_last_subframe.sed,rtl/quagga_scheduler.sv)
	$(call frame_run,$(LOW_BIT_CASE_SRC),$(FRAME_CASES)/low_bit_last_subframe.log,quagga_tb,,$(WHOLE_FRAME_RUN))
	grep -q "^BENCH FAIL chan_en .*subframe 63 " $(FRAME_CASES)/low_bit_last_subframe.log
	! $(call frame_passed,$(FRAME_CASES)/low_bit_last_subframe.log)
