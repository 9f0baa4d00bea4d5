# STRIP HOOKS
# The strip revision's layout reads the base hooks and its own changes.
STRIP_HOOKS := tools/strip_hooks.tcl

# STRIP EQUIVALENCE
# The strip revision's final netlist is proved equal to the base revision's
# final netlist, the frozen one, register by register, with the scan chains
# and scan_en free. As with the other checks, the checker runs in the real
# build folder with its inputs one folder down. The case under tests/cases
# turns one gate of a copy into another, and the check must fail and name it.
STRIP_EQUIVALENCE_DIR = $(realpath $(STRIP_BUILD))/eqcheck

.PHONY: strip-equivalence

strip-equivalence: $(STRIP_FINAL)/$(TOP).v $(FINAL)/$(TOP).v $(STRIP_VIEWS) tools/eqcheck_strip_job.yaml
	test -d "$(realpath $(STRIP_BUILD))"
	rm -rf $(STRIP_EQUIVALENCE_DIR) && mkdir -p $(STRIP_EQUIVALENCE_DIR)/in
	cp $(FINAL)/$(TOP).v $(STRIP_EQUIVALENCE_DIR)/in/base.v
	cp $(STRIP_FINAL)/$(TOP).v $(STRIP_EQUIVALENCE_DIR)/in/strip.v
	cp $(EQUIVALENCE_LIB) $(STRIP_EQUIVALENCE_DIR)/in/cells.lib
	cp $(filter %.lib,$(STRIP_VIEWS)) $(STRIP_EQUIVALENCE_DIR)/in/
	cp tools/eqcheck_strip_job.yaml $(STRIP_EQUIVALENCE_DIR)/job.yaml
	cd $(STRIP_EQUIVALENCE_DIR) && $(RUN_EQUIVALENCE) job.yaml > run.log 2>&1; status=$$?; grep "Verdict" run.log; exit $$status
	rm -rf $(STRIP_EQUIVALENCE_DIR)_case && mkdir -p $(STRIP_EQUIVALENCE_DIR)_case/in
	cp $(STRIP_EQUIVALENCE_DIR)/in/*.v $(STRIP_EQUIVALENCE_DIR)/in/*.lib $(STRIP_EQUIVALENCE_DIR)_case/in/
	sed -f tests/cases/strip_gate_swapped.sed $(STRIP_FINAL)/$(TOP).v > $(STRIP_EQUIVALENCE_DIR)_case/in/strip.v
	! cmp -s $(STRIP_FINAL)/$(TOP).v $(STRIP_EQUIVALENCE_DIR)_case/in/strip.v
	cp tools/eqcheck_strip_job.yaml $(STRIP_EQUIVALENCE_DIR)_case/job.yaml
	cd $(STRIP_EQUIVALENCE_DIR)_case && ! $(RUN_EQUIVALENCE) job.yaml > run.log 2>&1
	grep -q "suspect: _11838_" $(STRIP_EQUIVALENCE_DIR)_case/run.log
