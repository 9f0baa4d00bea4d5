# MASK EQUIVALENCE
# Each revision's final layout is proved equal to the patched netlist,
# register by register, with scan_en held low and the scan outputs taken
# off both sides. The checker runs in the real build folder with its
# inputs one folder down, as the other checks do.
define mask_equivalence
mask-equivalence-$(1): $$(MASK_BUILD)/$(1)/final/$(TOP).def $(MASK_NETLIST) tools/eqcheck_mask_job.yaml tools/eqcheck_mask_netlist.tcl
	rm -rf $$(realpath $$(MASK_BUILD))/$(1)/eqcheck/final && mkdir -p $$(realpath $$(MASK_BUILD))/$(1)/eqcheck/final/in
	FLOW_BUILD=$$(MASK_BUILD)/$(1) EQUIVALENCE_SOURCE=$(MASK_NETLIST) \
	    EQUIVALENCE_NETLIST=$$(realpath $$(MASK_BUILD))/$(1)/eqcheck/final/in/patched.v \
	    $(RUN_LAYOUT) tools/eqcheck_mask_netlist.tcl > $$(MASK_BUILD)/$(1)/eqcheck/patched.log 2>&1
	FLOW_BUILD=$$(MASK_BUILD)/$(1) EQUIVALENCE_DATABASE=$$(MASK_BUILD)/$(1)/final/$(TOP).odb \
	    EQUIVALENCE_NETLIST=$$(realpath $$(MASK_BUILD))/$(1)/eqcheck/final/in/layout.v \
	    $(RUN_LAYOUT) tools/eqcheck_mask_netlist.tcl > $$(MASK_BUILD)/$(1)/eqcheck/layout.log 2>&1
	cp $(EQUIVALENCE_LIB) $$(realpath $$(MASK_BUILD))/$(1)/eqcheck/final/in/cells.lib
	cp $(VIEWS)/*.lib $$(realpath $$(MASK_BUILD))/$(1)/eqcheck/final/in/
	cp tools/eqcheck_mask_job.yaml $$(realpath $$(MASK_BUILD))/$(1)/eqcheck/final/job.yaml
	cd $$(realpath $$(MASK_BUILD))/$(1)/eqcheck/final && $(RUN_EQUIVALENCE) job.yaml > run.log 2>&1; status=$$$$?; grep "Verdict" run.log; exit $$$$status
endef

$(foreach revision,$(MASK_REVISIONS),$(eval $(call mask_equivalence,$(revision))))
