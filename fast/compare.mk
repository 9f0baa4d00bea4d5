# PORT COMPARISON
# Every run of the delivered copy's bench runs on the delivered copy and on the fast copy
# with core_clk at 10 ns, and each run's output ports must be equal in every
# cycle of both clocks. The swap-edge bench is compared in the same way. Its
# frames are written from five cycles before the swap decision to four after
# it, so a frame is shown a subframe later once its completion slips a cycle,
# which none of the locked runs comes near.
#
# Two cases under tests/cases change a copy of the fast copy, and the
# comparison must fail on each and name a port. One adds a stage to the core
# reset synchronizer and fails the workload run. The other adds a register
# stage on the pixel path in quagga_input.sv, which every locked run passes,
# and fails the swap-edge run.
FAST_COMPARE := $(FAST_BUILD)/compare
FAST_PERIOD_NS := 10.0
FAST_TIMESCALE = $(shell python3 fast/bench_runs.py timescale $(LINK_SRC))
FAST_COMPARE_SCRIPTS := fast/port_compare.py fast/bench_runs.py fast/port_trace.sv fast/swap_edge_tb.sv
PORT_COMPARE = python3 fast/port_compare.py --simulator '$(RUN_PORT_COMPARE)' --reference $(LINK_SRC) \
	--period-ns $(FAST_PERIOD_NS) --jobs 4
SWAP_COMPARE = python3 fast/port_compare.py --simulator '$(RUN_SWAP_COMPARE)' --reference $(LINK_SRC) \
	--period-ns $(FAST_PERIOD_NS) --jobs 2 --bench fast/swap_edge_tb.sv --run '+seed=1'
FAST_STAGE_SRC := $(FAST_COMPARE)/reset_stage/src
FAST_PIXEL_SRC := $(FAST_COMPARE)/pixel_stage/src

include tools/fast.mk

.PHONY: fast-compare fast-reset-assertion

# Folder of the copy, the case and the file that it changes.
define fast_case_copy
	rm -rf $(1) && mkdir -p $(1)
	cp -r $(FAST_SRC)/. $(1)/
	sed -i 's#"$(FAST_SRC)/#"$(1)/#' $(1)/design.json
	sed -i -f $(2) $(1)/$(3)
	! cmp -s $(FAST_SRC)/$(3) $(1)/$(3)
endef

fast-compare: $(FAST_SRC)/design.json $(FAST_COMPARE_SCRIPTS) tests/cases/fast_reset_stage.sed tests/cases/fast_pixel_stage.sed
	@mkdir -p $(FAST_COMPARE)
	$(PORT_COMPARE) --candidate $(FAST_SRC) --out $(FAST_COMPARE)/runs | tee $(FAST_COMPARE)/runs.log; test $${PIPESTATUS[0]} -eq 0
	$(SWAP_COMPARE) --candidate $(FAST_SRC) --out $(FAST_COMPARE)/swap_edge | tee $(FAST_COMPARE)/swap_edge.log; \
	    test $${PIPESTATUS[0]} -eq 0
	$(call fast_case_copy,$(FAST_STAGE_SRC),tests/cases/fast_reset_stage.sed,rtl/quagga_reset_sync.sv)
	! $(PORT_COMPARE) --candidate $(FAST_STAGE_SRC) --labels 1.3,reset-stage --select +test=workload \
	    --out $(FAST_COMPARE)/reset_stage > $(FAST_COMPARE)/reset_stage.log
	grep "^FAIL .*, port [a-z_]*: " $(FAST_COMPARE)/reset_stage.log
	$(call fast_case_copy,$(FAST_PIXEL_SRC),tests/cases/fast_pixel_stage.sed,rtl/quagga_input.sv)
	! $(SWAP_COMPARE) --candidate $(FAST_PIXEL_SRC) --labels 1.3,pixel-stage \
	    --out $(FAST_COMPARE)/pixel_stage > $(FAST_COMPARE)/pixel_stage.log
	grep "^FAIL .*, port [a-z_]*: " $(FAST_COMPARE)/pixel_stage.log

# RESET ASSERTION
# The assertions of the core reset copies are bound into the fast copy's
# bench for this check alone, since sign-off's bench may not reach inside
# the design. The resets run must release the core at least once and pass
# them, and the case under tests/cases, which takes meta out of the reset,
# must fail them.
FAST_RESET := $(FAST_BUILD)/reset
FAST_META_SRC := $(FAST_RESET)/meta_clear_removed/src
FAST_RESET_PASS := RESET ASSERTION .*: [0-9]+ copies, [1-9][0-9]* releases, 0 failures

fast-reset-assertion: $(FAST_SRC)/design.json fast/reset_assertions.sv fast/bench_runs.py tests/cases/fast_meta_clear_removed.sed
	@mkdir -p $(FAST_RESET)
	run=$$(python3 fast/bench_runs.py plusargs $(FAST_SRC) --select +test=resets) && \
	    files="$$(python3 fast/bench_runs.py files $(FAST_SRC)) fast/reset_assertions.sv" && \
	    $(RUN_RESET_ASSERTION) $$files +period_ns=$(FAST_PERIOD_NS) $$run > $(FAST_RESET)/fast.log 2>&1; \
	    status=$$?; grep -E "^BENCH|RESET ASSERTION" $(FAST_RESET)/fast.log; exit $$status
	grep -q "^BENCH PASS" $(FAST_RESET)/fast.log
	grep -Eq "$(FAST_RESET_PASS)" $(FAST_RESET)/fast.log
	$(call fast_case_copy,$(FAST_META_SRC),tests/cases/fast_meta_clear_removed.sed,rtl/quagga_reset_sync.sv)
	run=$$(python3 fast/bench_runs.py plusargs $(FAST_META_SRC) --select +test=resets) && \
	    files="$$(python3 fast/bench_runs.py files $(FAST_META_SRC)) fast/reset_assertions.sv" && \
	    ! $(RUN_RESET_ASSERTION) $$files +period_ns=$(FAST_PERIOD_NS) $$run > $(FAST_RESET)/meta_clear_removed.log 2>&1
	grep -m 1 "RESET ASSERTION FAIL .* meta is not low .*(meta 1, " $(FAST_RESET)/meta_clear_removed.log
	grep "RESET ASSERTION [^F]" $(FAST_RESET)/meta_clear_removed.log
	! grep -Eq "$(FAST_RESET_PASS)" $(FAST_RESET)/meta_clear_removed.log
