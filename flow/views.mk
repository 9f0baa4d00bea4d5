# HAND-OFF VIEWS
# What chip integration receives of each revision, in $(HANDOFF)/<revision>.
HANDOFF := $(BUILD)/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := ss ff tt
library_corner_ss := ss_100C_1v60
library_corner_ff := ff_n40C_1v95
library_corner_tt := tt_025C_1v80

handoff_views = $(addprefix $(HANDOFF)/$(1)/$(TOP),.gds .v .lef .pins $(HANDOFF_CORNERS:%=_%.spef) \
	$(HANDOFF_MODES:%=_%.sdc) $(foreach corner,$(HANDOFF_CORNERS),_$(library_corner_$(corner)).lib))

.PHONY: handoff handoff-base handoff-strip handoff-mask_base handoff-mask_strip handoff-spare handoff-metal handoff-link

# The older revisions are handed off at their release commits.
HANDOFF_REVISIONS := link

handoff: $(addprefix handoff-,$(HANDOFF_REVISIONS))

# REVISIONS
# Each revision's final views, SRAM views and layout session settings.
final_base := $(FINAL)
final_strip := $(STRIP_FINAL)
sram_views_base = $(SRAM_VIEWS)
sram_views_strip = $(STRIP_VIEWS)
session_base = $(LAYOUT_ENV)
session_strip = $(STRIP_ENV)
common_base = $(FLOW_COMMON)
common_strip = $(STRIP_COMMON)
final_mask_base = $(MASK_base_BUILD)/final
final_mask_strip = $(MASK_strip_BUILD)/final
sram_views_mask_base = $(SRAM_VIEWS)
sram_views_mask_strip = $(STRIP_VIEWS)
session_mask_base = $(MASK_base_ENV)
session_mask_strip = $(MASK_strip_ENV)
common_mask_base = $(MASK_base_COMMON)
common_mask_strip = $(MASK_strip_COMMON)

# The spare revision keeps the die and pins of the strip revision with the
# mask, so its sessions take the same die bottom and hooks.
SPARE_BUILD ?= build/spare
final_spare = $(SPARE_BUILD)/final
sram_views_spare = $(foreach sram,$(SRAMS),$(SPARE_BUILD)/views/$(sram).lib $(SPARE_BUILD)/views/$(sram).lef)
session_spare = FLOW_BUILD=$(SPARE_BUILD) DIE_BOTTOM=$(STRIP_DIE_BOTTOM) LAYOUT_HOOKS=$(LAYOUT_HOOKS)
common_spare = flow/setup.tcl flow/settings.tcl $(SDC) $(LAYOUT_HOOKS) $(sram_views_spare)

# The metal-only revision keeps everything of the spare revision but wires.
METAL_BUILD ?= build/metal
final_metal = $(METAL_BUILD)/final
sram_views_metal = $(foreach sram,$(SRAMS),$(METAL_BUILD)/views/$(sram).lib $(METAL_BUILD)/views/$(sram).lef)
session_metal = FLOW_BUILD=$(METAL_BUILD) DIE_BOTTOM=$(STRIP_DIE_BOTTOM) LAYOUT_HOOKS=$(LAYOUT_HOOKS)
common_metal = flow/setup.tcl flow/settings.tcl $(SDC) $(LAYOUT_HOOKS) $(sram_views_metal)

# The link reset mend changes wires of release 1.3 alone.
final_link = $(LINK_BUILD)/final
sram_views_link = $(foreach sram,$(SRAMS),$(LINK_BUILD)/views/$(sram).lib $(LINK_BUILD)/views/$(sram).lef)
session_link = FLOW_BUILD=$(LINK_BUILD) DIE_BOTTOM=$(STRIP_DIE_BOTTOM) LAYOUT_HOOKS=$(LAYOUT_HOOKS)
common_link = flow/setup.tcl flow/settings.tcl $(SDC) $(LAYOUT_HOOKS) $(sram_views_link)

# The final stage writes the SPEFs with the DEF, and the strip revision's
# database too.
$(FINAL)/$(TOP)_ss.spef $(FINAL)/$(TOP)_ff.spef: $(FINAL)/$(TOP).def ;
$(STRIP_FINAL)/$(TOP).odb $(STRIP_FINAL)/$(TOP)_ss.spef $(STRIP_FINAL)/$(TOP)_ff.spef: $(STRIP_FINAL)/$(TOP).def ;
$(foreach folder,$(MASK_BUILD)/base $(MASK_BUILD)/strip $(SPARE_BUILD) $(METAL_BUILD) $(LINK_BUILD),$(folder)/final/$(TOP).odb $(folder)/final/$(TOP)_ss.spef \
	$(folder)/final/$(TOP)_ff.spef): %: $$(dir %)$(TOP).def ;

# COPIES
$(HANDOFF)/%/$(TOP).gds: $$(final_$$*)/$(TOP).gds
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%/$(TOP).v: $$(final_$$*)/$(TOP).v
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%/$(TOP)_ss.spef: $$(final_$$*)/$(TOP)_ss.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%/$(TOP)_ff.spef: $$(final_$$*)/$(TOP)_ff.spef
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF)/%/$(TOP).pins: flow/quagga_lsc.pins
	@mkdir -p $(@D)
	cp $< $@

# MODEL CONSTRAINTS
# The timing models take the functional mode without its driving cells.
# Those name cells of the slow library, and the model's tables take their
# input slew from the chip in any case.
MODEL_SDC := $(HANDOFF)/model_sdc

$(MODEL_SDC)/func.sdc: constraints/func.sdc
	@mkdir -p $(@D)
	cp $< $@

$(MODEL_SDC)/common.sdc: constraints/common.sdc
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

# LAYOUT SESSIONS
# The abstract and the typical SPEF come from one session, each mode's SDC
# from one of its own, and each corner's timing model from a session that
# loads that corner alone.
define handoff_abstract
inputs_handoff_$(1)_abstract = $$(final_$(1))/$$(TOP).odb flow/write_views.tcl $$(common_$(1))
command_handoff_$(1)_abstract = $$(session_$(1)) $$(RUN_LAYOUT) flow/write_views.tcl

$$(HANDOFF)/$(1)/$$(TOP).lef $$(HANDOFF)/$(1)/$$(TOP)_tt.spef &: $$(STAMPS)/handoff_$(1)_abstract.sha256
	@mkdir -p $$(HANDOFF)/logs
	HANDOFF_DIR=$$(HANDOFF)/$(1) $$(command_handoff_$(1)_abstract) > $$(HANDOFF)/logs/$(1)_abstract.log 2>&1 || \
	    (tail -20 $$(HANDOFF)/logs/$(1)_abstract.log; exit 1)
endef

define handoff_sdc
inputs_handoff_$(1)_$(2) = $$(final_$(1))/$$(TOP).odb $$(final_$(1))/$$(TOP)_ss.spef $$(final_$(1))/$$(TOP)_ff.spef \
	flow/write_views_sdc.tcl $$(common_$(1))
command_handoff_$(1)_$(2) = $$(session_$(1)) VIEW_MODE=$(2) $$(RUN_LAYOUT) flow/write_views_sdc.tcl

$$(HANDOFF)/$(1)/$$(TOP)_$(2).sdc: $$(STAMPS)/handoff_$(1)_$(2).sha256
	@mkdir -p $$(@D) $$(HANDOFF)/logs
	VIEW_SDC=$$@ $$(command_handoff_$(1)_$(2)) > $$(HANDOFF)/logs/$(1)_$(2).log 2>&1 || \
	    (tail -20 $$(HANDOFF)/logs/$(1)_$(2).log; exit 1)
endef

define handoff_model
inputs_handoff_$(1)_$(2) = $$(final_$(1))/$$(TOP).odb $$(HANDOFF)/$(1)/$$(TOP)_$(2).spef $$(MODEL_SDC)/func.sdc \
	$$(MODEL_SDC)/common.sdc $$(filter %.lib,$$(sram_views_$(1))) flow/write_views_model.tcl flow/settings.tcl
command_handoff_$(1)_$(2) = $$(session_$(1)) VIEW_CORNER=$(2) VIEW_SPEF=$$(HANDOFF)/$(1)/$$(TOP)_$(2).spef \
	VIEW_SDC=$$(MODEL_SDC)/func.sdc $$(RUN_LAYOUT) flow/write_views_model.tcl

$$(HANDOFF)/$(1)/$$(TOP)_$$(library_corner_$(2)).lib: $$(STAMPS)/handoff_$(1)_$(2).sha256
	@mkdir -p $$(HANDOFF)/logs
	VIEW_MODEL=$$@ $$(command_handoff_$(1)_$(2)) > $$(HANDOFF)/logs/$(1)_$(2).log 2>&1 || \
	    (tail -20 $$(HANDOFF)/logs/$(1)_$(2).log; exit 1)
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_abstract,$(revision))))
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_sdc,$(revision),$(mode)))))
$(foreach revision,$(HANDOFF_REVISIONS),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_model,$(revision),$(corner)))))

# VIEW CHECK
# Every view must be there and not empty, and every timing model and the
# abstract must have each port of the netlist's top. The fast model's
# clock-to-output must lie well under the slow one's. The case removes one
# pin from a copy of the slow model, and the check must fail on it.
CHECK_VIEWS = python3 scripts/check_views.py --top $(TOP)

define handoff_check
handoff-$(1): $$(call handoff_views,$(1))
	$$(CHECK_VIEWS) --netlist $$(HANDOFF)/$(1)/$$(TOP).v --lef $$(HANDOFF)/$(1)/$$(TOP).lef \
	    $$(foreach corner,$$(HANDOFF_CORNERS),--liberty $$(HANDOFF)/$(1)/$$(TOP)_$$(library_corner_$$(corner)).lib) \
	    --clock-to-output 'chan_en[0]' $$(addprefix $$(HANDOFF)/$(1)/$$(TOP)_,$$(library_corner_ss).lib $$(library_corner_ff).lib) \
	    $$(filter %.gds %.spef %.sdc %.pins,$$(call handoff_views,$(1)))
	@mkdir -p $$(HANDOFF)/cases
	awk '/pin\("chan_en\[0\]"\)/ { skip = 1 } skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (!depth) skip = 0; next } 1' \
	    $$(HANDOFF)/$(1)/$$(TOP)_$$(library_corner_ss).lib > $$(HANDOFF)/cases/$(1)_pin_removed.lib
	! cmp -s $$(HANDOFF)/$(1)/$$(TOP)_$$(library_corner_ss).lib $$(HANDOFF)/cases/$(1)_pin_removed.lib
	! $$(CHECK_VIEWS) --netlist $$(HANDOFF)/$(1)/$$(TOP).v --liberty $$(HANDOFF)/cases/$(1)_pin_removed.lib \
	    > $$(HANDOFF)/cases/$(1)_pin_removed.log
	grep -q "lacks port chan_en\[0\]" $$(HANDOFF)/cases/$(1)_pin_removed.log
endef

$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_check,$(revision))))
