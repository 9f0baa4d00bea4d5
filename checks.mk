include tools/simulation.mk

# CONTINUOUS INTEGRATION
# Every step runs even when an earlier one failed, and the last line counts
# them, so that one log shows every miss.
CHECK_STEPS := functions spare-lock place equivalence early floorplan four-state
FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants

.PHONY: check check-functions check-function check-mask-function check-spare-lock check-metal-function check-fast-function check-place check-equivalence check-early check-four-state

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
