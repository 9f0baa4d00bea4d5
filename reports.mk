# PATH AND CLOCK TREE REPORTS
# Worst paths and the clock tree of each revision's final layout, timed
# with the sign-off command's own extraction. The targets read what the
# layout and the sign-off left and build nothing, so every input of every
# revision is checked before the first session. Three sessions run side by
# side with four threads each.
REPORTS := $(BUILD)/reports
SIGNOFF_OUT := build/signoff
REPORT_THREADS := 4
REPORT_SESSIONS := 3
PATH_CORNERS := ss ff
TREE_CORNERS := ss tt ff

# Revisions by their hand-off names. A revision whose inputs are missing
# fails both targets. The older revisions are reported at their release
# commits, and REPORT_REVISIONS can name them where their layouts exist.
REPORT_REVISIONS ?= link

signoff_base = $(SIGNOFF_OUT)/$(TOP)
signoff_strip = $(SIGNOFF_OUT)/$(TOP)_strip
signoff_mask_base = $(SIGNOFF_OUT)/$(TOP)_mask
signoff_mask_strip = $(SIGNOFF_OUT)/$(TOP)_strip_mask
signoff_spare = $(SIGNOFF_OUT)/$(TOP)_strip_spare
signoff_metal = $(SIGNOFF_OUT)/$(TOP)_strip_metal
signoff_link = $(SIGNOFF_OUT)/$(TOP)_strip_metal
build_base = $(BUILD)
build_strip = $(STRIP_BUILD)
build_mask_base = $(MASK_base_BUILD)
build_mask_strip = $(MASK_strip_BUILD)
build_spare = $(SPARE_BUILD)
build_metal = $(METAL_BUILD)
build_link = $(LINK_BUILD)

PATH_RUNS := $(foreach revision,$(REPORT_REVISIONS),$(foreach mode,func shift,$(PATH_CORNERS:%=$(revision)_$(mode)_%)))
TREE_RUNS := $(foreach revision,$(REPORT_REVISIONS),$(TREE_CORNERS:%=$(revision)_%))

# One revision's layout views, the SRAM views that its session reads, and
# the sign-off SPEF of each corner listed.
report_layout = $(final_$(1))/$(TOP).def $(foreach sram,$(SRAMS),$(build_$(1))/views/$(sram).lib $(build_$(1))/views/$(sram).lef)
report_spefs = $(foreach corner,$(2),$(signoff_$(1))/parasitics/$(library_corner_$(corner)).spef)
report_timing = $(foreach mode,func shift,$(foreach corner,$(PATH_CORNERS), \
	$(signoff_$(1))/timing/$(mode)/$(library_corner_$(corner))/$(if $(filter ss,$(corner)),setup,hold).rpt))
report_models = $(foreach corner,$(TREE_CORNERS),$(HANDOFF)/$(1)/$(TOP)_$(library_corner_$(corner)).lib)

path_inputs = $(call report_layout,$(1)) $(call report_spefs,$(1),$(PATH_CORNERS)) $(call report_timing,$(1))
tree_inputs = $(call report_layout,$(1)) $(call report_spefs,$(1),$(TREE_CORNERS)) $(call report_models,$(1)) \
	$(foreach corner,$(TREE_CORNERS),$(signoff_$(1))/timing/func/$(library_corner_$(corner))/sta.tsv)

# Every missing file is listed, then the revisions that lack any.
define check_inputs
	@lacking=; \
	$(foreach revision,$(REPORT_REVISIONS),found=1; \
	for file in $(call $(1),$(revision)); do test -s $$file || { echo "missing $$file"; found=0; }; done; \
	test $$found = 1 || lacking="$$lacking $(revision)"; ) \
	test -z "$$lacking" || { echo "inputs missing for revisions:$$lacking"; exit 1; }
endef

.PHONY: report-paths report-clock-tree

path_reports = $(filter $(REPORTS)/paths_$(1)_%,$(PATH_RUNS:%=$(REPORTS)/paths_%.txt))
tree_reports = $(TREE_CORNERS:%=$(REPORTS)/tree_$(1)_%.txt)
tree_models = $(foreach corner,$(TREE_CORNERS),--model $(corner)=$(HANDOFF)/$(1)/$(TOP)_$(library_corner_$(corner)).lib)

# SUMMARIES
define path_summary
	python3 scripts/report_paths.py $(call path_reports,$(1)) --revision $(1) \
	    --signoff $(signoff_$(1))/timing --out $(REPORTS)/paths_$(1).txt

endef

define tree_summary
	python3 scripts/report_clock_tree.py $(call tree_reports,$(1)) --revision $(1) $(call tree_models,$(1)) \
	    --signoff $(signoff_$(1))/timing --out $(REPORTS)/tree_$(1).txt

endef

report-paths:
	$(call check_inputs,path_inputs)
	@mkdir -p $(REPORTS)
	$(MAKE) --no-print-directory -j $(REPORT_SESSIONS) $(PATH_RUNS:%=$(REPORTS)/paths_%.txt)
	$(foreach revision,$(REPORT_REVISIONS),$(call path_summary,$(revision)))

report-clock-tree:
	$(call check_inputs,tree_inputs)
	@mkdir -p $(REPORTS)
	$(MAKE) --no-print-directory -j $(REPORT_SESSIONS) $(TREE_RUNS:%=$(REPORTS)/tree_%.txt)
	$(foreach revision,$(REPORT_REVISIONS),$(call tree_summary,$(revision)))

# SESSIONS
# One OpenROAD session for each revision, mode and corner. Revision names
# hold underscores, so each revision has rules of its own, whose stem gives
# the mode and corner (mode_corner, or corner for the tree). A session that
# fails leaves no report behind, since make deletes it on the error.
report_word = $(word $(1),$(subst _, ,$(2)))
report_env = FLOW_BUILD=$(build_$(1)) FINAL_DEF=$(final_$(1))/$(TOP).def $(if $(filter spare metal link,$(1)),SPARE_CLOCKS=1)

define report_sessions
$$(REPORTS)/paths_$(1)_%.txt: FORCE
	$$(call report_env,$(1)) PATH_MODE=$$(call report_word,1,$$*) PATH_CORNER=$$(call report_word,2,$$*) \
	    PATH_SPEF=$$(call report_spefs,$(1),$$(call report_word,2,$$*)) PATH_REPORT=$$@ \
	    openroad -no_splash -threads $$(REPORT_THREADS) -exit scripts/report_paths.tcl > $$(REPORTS)/paths_$(1)_$$*.log 2>&1 || \
	    (tail -20 $$(REPORTS)/paths_$(1)_$$*.log; exit 1)

$$(REPORTS)/tree_$(1)_%.txt: FORCE
	$$(call report_env,$(1)) TREE_CORNER=$$* \
	    TREE_SPEF=$$(call report_spefs,$(1),$$*) TREE_REPORT=$$@ \
	    openroad -no_splash -threads $$(REPORT_THREADS) -exit scripts/report_clock_tree.tcl > $$(REPORTS)/tree_$(1)_$$*.log 2>&1 || \
	    (tail -20 $$(REPORTS)/tree_$(1)_$$*.log; exit 1)
endef

$(foreach revision,$(REPORT_REVISIONS),$(eval $(call report_sessions,$(revision))))
