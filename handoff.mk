# HAND-OFF
# Every view of both levels in one folder for chip integration, with each
# level's trunk report and a manifest. make views builds them after the levels.
HANDOFF := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(BUILD_DIR)/handoff_work
HANDOFF_LEVELS := clf_fitter clf_top
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := flow/handoff_views.tcl flow/handoff_modes.tcl flow/parasitics.tcl scripts/handoff_files.py
handoff_libraries = $(if $(filter clf_top,$(1)),$(call top_libraries,$(2)),$(call fitter_libraries,$(2)))
handoff_manifest = $(PYTHON) scripts/handoff_files.py manifest $(HANDOFF) --require $(1)

.PHONY: handoff handoff-views handoff-trunk \
	$(addsuffix -handoff,$(HANDOFF_LEVELS))
views: handoff-views

# LEVEL VIEWS
# Each corner's model, parasitics and applied constraints in a session of its
# own, since with several corners loaded the fast model takes the slow
# corner's delays. The top's abstract gets its L outline from the plan.
handoff_corner = CORNER=$(2) DESIGN_NAME=$(1) PROJECT=$(PROJECT) BUILD=$(BUILD_DIR) DATABASE=$(call results,$(1))/6_final.odb \
	CORNER_LIB_FILES="$(call handoff_libraries,$(1),$(2))" VIEWS_SDC=$(HANDOFF_WORK)/$(1)_views.sdc \
	HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) $(call pnr_run,$(PROJECT)/flow/handoff_views.tcl) \
	> $(HANDOFF_WORK)/$(1)_$(2).log 2>&1 || { tail -30 $(HANDOFF_WORK)/$(1)_$(2).log; exit 1; }
handoff_mode = MODE=$(2) DESIGN_NAME=$(1) PROJECT=$(PROJECT) DATABASE=$(call results,$(1))/6_final.odb \
	CORNER_LIB_FILES="$(call handoff_libraries,$(1),slow)" HANDOFF_DIR=$(HANDOFF) \
	$(call pnr_run,$(PROJECT)/flow/handoff_modes.tcl) > $(HANDOFF_WORK)/$(1)_$(2).log 2>&1 || \
	{ tail -30 $(HANDOFF_WORK)/$(1)_$(2).log; exit 1; }

$(HANDOFF_WORK)/clf_fitter.views: $(FITTER)/final.def
$(HANDOFF_WORK)/clf_top.views: $(TOP)/final.def $(TOP)/plan.json scripts/lef_outline.py
$(HANDOFF_WORK)/%.views: $(FITTER)/views/clf_fitter.lef $(KIT_DIR)/long_life.json constraints/%.sdc $(HANDOFF_SCRIPTS)
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	rm -f $(HANDOFF)/$*_grid_currents.tsv $(HANDOFF)/$*_current.txt $(HANDOFF)/readback.txt
	$(PYTHON) scripts/handoff_files.py drivers constraints/$*.sdc $(HANDOFF_WORK)/$*_views.sdc
	$(foreach corner,$(CORNERS),$(call handoff_corner,$*,$(corner))$(newline))
	$(foreach corner,$(CORNERS),$(PYTHON) scripts/handoff_files.py liberty-note $(HANDOFF)/$*_$(corner).lib --level $* \
		--corner $(corner) --sdc constraints/$*.sdc --applied $(HANDOFF_WORK)/$*_$(corner)_applied.sdc$(newline))
	$(foreach mode,$(HANDOFF_MODES),$(call handoff_mode,$*,$(mode))$(newline))
	$(if $(filter clf_top,$*),$(PYTHON) scripts/lef_outline.py $(HANDOFF_WORK)/$*_abstract.lef --plan $(TOP)/plan.json \
		--out $(HANDOFF)/$*.lef,cp $(HANDOFF_WORK)/$*_abstract.lef $(HANDOFF)/$*.lef)
	cp $(BUILD_DIR)/$*/final.gds $(HANDOFF)/$*.gds
	cp $(call results,$*)/6_final.v $(HANDOFF)/$*.v
	touch $@

clf_fitter-handoff: $(HANDOFF_WORK)/clf_fitter.views
clf_top-handoff: $(HANDOFF_WORK)/clf_top.views

# TRUNK REPORTS
# The trunk check's table and its verdict for each level. A level whose trunk
# has misses is still handed over with them; only an unfinished check fails.
$(HANDOFF)/%_trunk.txt $(HANDOFF)/%_trunk_nets.tsv: $(BUILD_DIR)/%/final.def $(FITTER)/views/clf_fitter.lef scripts/trunk_check.py
	@mkdir -p $(HANDOFF)
	@$(call trunk_run,--level $* $(BUILD_DIR)/$*/final.def --report $(HANDOFF)/$*_trunk_nets.tsv) > $(HANDOFF)/$*_trunk.txt; \
		if ! tail -1 $(HANDOFF)/$*_trunk.txt | grep -q -E '^TRUNK CHECK (PASSED|FAILED)'; then \
			tail -5 $(HANDOFF)/$*_trunk.txt; echo "FAIL the trunk check of $* did not finish"; exit 1; fi; \
		echo "$*: $$(tail -1 $(HANDOFF)/$*_trunk.txt)"

handoff-trunk: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)_trunk.txt)

# TARGETS
handoff-views: $(foreach level,$(HANDOFF_LEVELS),$(level)-handoff) handoff-trunk
	@$(call handoff_manifest,$(addsuffix -handoff,$(HANDOFF_LEVELS)) handoff-trunk)

handoff: handoff-views
