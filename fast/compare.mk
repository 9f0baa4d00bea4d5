# PORT COMPARISON
# Every run of the 1.3 copy's bench runs on the 1.3 copy and on the fast copy
# with core_clk at 10 ns, and each run's output ports must be equal in every
# cycle of both clocks. The case under tests/cases adds a stage to the core
# reset synchronizer of a copy of the fast copy, and the comparison must fail
# on it and name a port. A register stage added to the pixel path in
# quagga_input.sv changes no port in any of the runs, so it cannot serve as
# the case.
FAST_COMPARE := $(FAST_BUILD)/compare
FAST_PERIOD_NS := 10.0
FAST_TIMESCALE = $(shell python3 fast/bench_runs.py timescale $(METAL_SRC))
FAST_COMPARE_SCRIPTS := fast/port_compare.py fast/bench_runs.py fast/port_trace.sv
PORT_COMPARE = python3 fast/port_compare.py --simulator '$(RUN_PORT_COMPARE)' --reference $(METAL_SRC) \
	--period-ns $(FAST_PERIOD_NS) --jobs 4
FAST_STAGE_SRC := $(FAST_COMPARE)/reset_stage/src

include tools/fast.mk

.PHONY: fast-compare

# Folder of the copy, the case and the file that it changes.
define fast_case_copy
	rm -rf $(1) && mkdir -p $(1)
	cp -r $(FAST_SRC)/. $(1)/
	sed -i 's#"$(FAST_SRC)/#"$(1)/#' $(1)/design.json
	sed -i -f $(2) $(1)/$(3)
	! cmp -s $(FAST_SRC)/$(3) $(1)/$(3)
endef

fast-compare: $(FAST_SRC)/design.json $(FAST_COMPARE_SCRIPTS) tests/cases/fast_reset_stage.sed
	@mkdir -p $(FAST_COMPARE)
	$(PORT_COMPARE) --candidate $(FAST_SRC) --out $(FAST_COMPARE)/runs | tee $(FAST_COMPARE)/runs.log; test $${PIPESTATUS[0]} -eq 0
	$(call fast_case_copy,$(FAST_STAGE_SRC),tests/cases/fast_reset_stage.sed,rtl/quagga_reset_sync.sv)
	! $(PORT_COMPARE) --candidate $(FAST_STAGE_SRC) --labels 1.3,reset-stage --select +test=workload \
	    --out $(FAST_COMPARE)/reset_stage > $(FAST_COMPARE)/reset_stage.log
	grep "^FAIL .*, port [a-z_]*: " $(FAST_COMPARE)/reset_stage.log

