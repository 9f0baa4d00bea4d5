SYNTHESIS := gatesyn
LAYOUT := laypnr
SIMULATOR := poppy
EQUIVALENCE := eqcheck

# SYNTHESIS
# The run record turns a constraint that fails to read into a failed run.
RUN_SYNTHESIS = $(SYNTHESIS) --run-record $(SYNTH_DIR)/run.json tools/synth.tcl

# LAYOUT
LAYOUT_HOOKS := tools/layout_hooks.tcl
RUN_LAYOUT = $(LAYOUT) -exit

# EQUIVALENCE
RUN_REFERENCE = $(SYNTHESIS) ref --top $(TOP) --threads $(THREADS)
RUN_EQUIVALENCE = $(EQUIVALENCE) --config

# The checker refuses paths through a link and inputs in its working folder,
# so each check runs in the real build folder with its inputs one folder down.
EQUIVALENCE_DIR = $(realpath $(BUILD))/eqcheck
EQUIVALENCE_LIB := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib

define equivalence_check
	rm -rf $(EQUIVALENCE_DIR)/$(1) && mkdir -p $(EQUIVALENCE_DIR)/$(1)/in
	cp $(2) $(EQUIVALENCE_DIR)/$(1)/in/netlist.v
	cp $(EQUIVALENCE_LIB) $(EQUIVALENCE_DIR)/$(1)/in/cells.lib
	cp $(VIEWS)/*.lib $(EQUIVALENCE_DIR)/$(1)/in/
	cp -r $(SYNTH_DIR)/stages $(EQUIVALENCE_DIR)/$(1)/in/stages
	$(RUN_REFERENCE) $(foreach lib,$(EQUIVALENCE_LIB) $(wildcard $(VIEWS)/*.lib),--lib $(lib)) $(3) \
	    --findings $(EQUIVALENCE_DIR)/$(1)/findings.txt -o $(EQUIVALENCE_DIR)/$(1)/in/ref.v $(RTL_FILES)
	cp tools/eqcheck_job.yaml $(EQUIVALENCE_DIR)/$(1)/job.yaml
	cd $(EQUIVALENCE_DIR)/$(1) && $(RUN_EQUIVALENCE) job.yaml
endef

.PHONY: equivalence-synth equivalence-place

equivalence-synth: $(NETLIST) $(SRAM_VIEWS)
	$(call equivalence_check,synth,$(NETLIST),)

equivalence-place: $(BUILD)/5_place.odb tools/eqcheck_netlist.tcl
	@mkdir -p $(BUILD)/eqcheck
	$(LAYOUT_ENV) EQUIVALENCE_NETLIST=$(BUILD)/eqcheck/place_netlist.v $(RUN_LAYOUT) tools/eqcheck_netlist.tcl > $(BUILD)/eqcheck/place_netlist.log 2>&1
	$(call equivalence_check,place,$(BUILD)/eqcheck/place_netlist.v,--remove-port scan_out)

# SCAN SHIFT SIMULATION
# Four states from an unknown start, with the kit's cell models and no
# timing, so that a chain must flush every unknown within its length.
RUN_SCAN_SHIFT = $(SIMULATOR) sim --seed 1 --threads 4 +define+FUNCTIONAL +define+UNIT_DELAY= -nospecify
