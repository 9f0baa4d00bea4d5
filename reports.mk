# PATH AND CLOCK TREE REPORTS
# Worst paths and the clock tree of both revisions' final layouts, timed
# with the sign-off command's own extraction. The targets read what the
# layout and the sign-off left and build nothing, so every input is checked
# before the first session. Three sessions run side by side with four
# threads each.
REPORTS := $(BUILD)/reports
SIGNOFF_OUT := build/signoff
REPORT_THREADS := 4
REPORT_SESSIONS := 3
PATH_CORNERS := ss ff
TREE_CORNERS := ss tt ff

signoff_base = $(SIGNOFF_OUT)/$(TOP)
signoff_strip = $(SIGNOFF_OUT)/$(TOP)_strip
build_base = $(BUILD)
build_strip = $(STRIP_BUILD)

PATH_RUNS := $(foreach revision,base strip,$(foreach mode,func shift,$(PATH_CORNERS:%=$(revision)_$(mode)_%)))
TREE_RUNS := $(foreach revision,base strip,$(TREE_CORNERS:%=$(revision)_%))

# One revision's layout views and the sign-off SPEF of each corner listed.
report_layout = $(final_$(1))/$(TOP).def $(sram_views_$(1))
report_spefs = $(foreach corner,$(2),$(signoff_$(1))/parasitics/$(library_corner_$(corner)).spef)
report_timing = $(foreach mode,func shift,$(foreach corner,$(PATH_CORNERS), \
	$(signoff_$(1))/timing/$(mode)/$(library_corner_$(corner))/$(if $(filter ss,$(corner)),setup,hold).rpt))
report_models = $(foreach corner,$(TREE_CORNERS),$(HANDOFF)/$(1)/$(TOP)_$(library_corner_$(corner)).lib)

PATH_INPUTS = $(foreach revision,base strip,$(call report_layout,$(revision)) \
	$(call report_spefs,$(revision),$(PATH_CORNERS)) $(call report_timing,$(revision)))
TREE_INPUTS = $(foreach revision,base strip,$(call report_layout,$(revision)) \
	$(call report_spefs,$(revision),$(TREE_CORNERS)) $(call report_models,$(revision)) \
	$(foreach corner,$(TREE_CORNERS),$(signoff_$(revision))/timing/func/$(library_corner_$(corner))/sta.tsv))

define check_inputs
	@missing=0; for file in $(1); do test -s $$file || { echo "missing $$file"; missing=1; }; done; exit $$missing
endef

.PHONY: report-paths report-clock-tree

path_reports = $(filter $(REPORTS)/paths_$(1)_%,$(PATH_RUNS:%=$(REPORTS)/paths_%.txt))
tree_reports = $(TREE_CORNERS:%=$(REPORTS)/tree_$(1)_%.txt)
tree_models = $(foreach corner,$(TREE_CORNERS),--model $(corner)=$(HANDOFF)/$(1)/$(TOP)_$(library_corner_$(corner)).lib)

report-paths:
	$(call check_inputs,$(PATH_INPUTS))
	@mkdir -p $(REPORTS)
	$(MAKE) --no-print-directory -j $(REPORT_SESSIONS) $(PATH_RUNS:%=$(REPORTS)/paths_%.txt)
	python3 scripts/report_paths.py $(call path_reports,base) --revision base \
	    --signoff $(signoff_base)/timing --out $(REPORTS)/paths_base.txt
	python3 scripts/report_paths.py $(call path_reports,strip) --revision strip \
	    --signoff $(signoff_strip)/timing --out $(REPORTS)/paths_strip.txt

report-clock-tree:
	$(call check_inputs,$(TREE_INPUTS))
	@mkdir -p $(REPORTS)
	$(MAKE) --no-print-directory -j $(REPORT_SESSIONS) $(TREE_RUNS:%=$(REPORTS)/tree_%.txt)
	python3 scripts/report_clock_tree.py $(call tree_reports,base) --revision base $(call tree_models,base) \
	    --signoff $(signoff_base)/timing --out $(REPORTS)/tree_base.txt
	python3 scripts/report_clock_tree.py $(call tree_reports,strip) --revision strip $(call tree_models,strip) \
	    --signoff $(signoff_strip)/timing --out $(REPORTS)/tree_strip.txt

# SESSIONS
# One OpenROAD session for each revision, mode and corner, named by the
# stem (revision_mode_corner, or revision_corner for the tree). A session
# that fails leaves no report behind, since make deletes it on the error.
report_word = $(word $(1),$(subst _, ,$(2)))
report_env = FLOW_BUILD=$(build_$(1)) FINAL_DEF=$(final_$(1))/$(TOP).def

$(REPORTS)/paths_%.txt: FORCE
	$(call report_env,$(call report_word,1,$*)) PATH_MODE=$(call report_word,2,$*) PATH_CORNER=$(call report_word,3,$*) \
	    PATH_SPEF=$(call report_spefs,$(call report_word,1,$*),$(call report_word,3,$*)) PATH_REPORT=$@ \
	    openroad -no_splash -threads $(REPORT_THREADS) -exit scripts/report_paths.tcl > $(REPORTS)/paths_$*.log 2>&1 || \
	    (tail -20 $(REPORTS)/paths_$*.log; exit 1)

$(REPORTS)/tree_%.txt: FORCE
	$(call report_env,$(call report_word,1,$*)) TREE_CORNER=$(call report_word,2,$*) \
	    TREE_SPEF=$(call report_spefs,$(call report_word,1,$*),$(call report_word,2,$*)) TREE_REPORT=$@ \
	    openroad -no_splash -threads $(REPORT_THREADS) -exit scripts/report_clock_tree.tcl > $(REPORTS)/tree_$*.log 2>&1 || \
	    (tail -20 $(REPORTS)/tree_$*.log; exit 1)
