# HAND-OFF
# Every view of both levels in one folder for chip integration, with each
# level's trunk report and a manifest. make views builds them after the levels.
# The read-back checks and the grid current reports come with make handoff;
# the current reports need a full sign-off run of the same layouts.
HANDOFF := $(BUILD_DIR)/handoff
HANDOFF_WORK := $(BUILD_DIR)/handoff_work
HANDOFF_LEVELS := clf_fitter clf_top
HANDOFF_MODES := func shift
HANDOFF_SCRIPTS := flow/handoff_views.tcl flow/handoff_modes.tcl flow/parasitics.tcl scripts/handoff_files.py
HANDOFF_SUPPLY_clf_fitter := TopMetal1
HANDOFF_SUPPLY_clf_top := TopMetal2

# RELEASES
# Both levels are handed over as laid out at release 1.5.
HANDOFF_TOP_RELEASE ?= 1.5
HANDOFF_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
HANDOFF_TOP_NETLIST ?= $(HANDOFF_TOP_DB:.odb=.v)
HANDOFF_TOP_DEF ?= $(TOP)/final.def
HANDOFF_TOP_GDS ?= $(TOP)/final.gds
HANDOFF_TOP_SPEF_DIR ?= $(TOP)
HANDOFF_RUN_clf_top ?= $(SIGNOFF_FULL)/clf_top

HANDOFF_RELEASE_clf_fitter := 1.5
HANDOFF_DB_clf_fitter := $(FITTER_RESULTS)/6_final.odb
HANDOFF_NETLIST_clf_fitter := $(FITTER_RESULTS)/6_final.v
HANDOFF_DEF_clf_fitter := $(FITTER)/final.def
HANDOFF_GDS_clf_fitter := $(FITTER)/final.gds
HANDOFF_SPEF_DIR_clf_fitter := $(FITTER)
HANDOFF_RUN_clf_fitter = $(CURRENT_FITTER_RUN)
HANDOFF_RELEASE_clf_top = $(HANDOFF_TOP_RELEASE)
HANDOFF_DB_clf_top = $(HANDOFF_TOP_DB)
HANDOFF_NETLIST_clf_top = $(HANDOFF_TOP_NETLIST)
HANDOFF_DEF_clf_top = $(HANDOFF_TOP_DEF)
HANDOFF_GDS_clf_top = $(HANDOFF_TOP_GDS)
HANDOFF_SPEF_DIR_clf_top = $(HANDOFF_TOP_SPEF_DIR)

handoff_libraries = $(if $(filter clf_top,$(1)),$(call top_libraries,$(2)),$(call fitter_libraries,$(2)))
handoff_plan = $$($(PYTHON) scripts/handoff_files.py plan $(BUILD_DIR)/$(1)/plan.json $(2))
handoff_level = --level $(1) $(HANDOFF_RELEASE_$(1)) $(HANDOFF_DB_$(1)) $(HANDOFF_DEF_$(1))
handoff_sources = --build $(BUILD_DIR) $(foreach level,$(HANDOFF_LEVELS),$(call handoff_level,$(level)) --run $(level) $(HANDOFF_RUN_$(level)))
handoff_manifest = $(PYTHON) scripts/handoff_files.py manifest $(HANDOFF) $(handoff_sources) --require $(1)

.PHONY: handoff handoff-views handoff-trunk handoff-check handoff-currents test-handoff-check \
	$(addsuffix -handoff,$(HANDOFF_LEVELS))
views: handoff-views

# LEVEL VIEWS
# Each corner's model, parasitics and applied constraints in a session of its
# own, since with several corners loaded the fast model takes the slow
# corner's delays. The top's abstract gets its L outline from the plan.
handoff_corner = CORNER=$(2) DESIGN_NAME=$(1) PROJECT=$(PROJECT) BUILD=$(BUILD_DIR) DATABASE=$(HANDOFF_DB_$(1)) \
	CORNER_LIB_FILES="$(call handoff_libraries,$(1),$(2))" VIEWS_SDC=$(HANDOFF_WORK)/$(1)_views.sdc \
	HANDOFF_DIR=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) $(call pnr_run,$(PROJECT)/flow/handoff_views.tcl) \
	> $(HANDOFF_WORK)/$(1)_$(2).log 2>&1 || { tail -30 $(HANDOFF_WORK)/$(1)_$(2).log; exit 1; }
handoff_mode = MODE=$(2) DESIGN_NAME=$(1) PROJECT=$(PROJECT) DATABASE=$(HANDOFF_DB_$(1)) \
	CORNER_LIB_FILES="$(call handoff_libraries,$(1),slow)" HANDOFF_DIR=$(HANDOFF) \
	$(call pnr_run,$(PROJECT)/flow/handoff_modes.tcl) > $(HANDOFF_WORK)/$(1)_$(2).log 2>&1 || \
	{ tail -30 $(HANDOFF_WORK)/$(1)_$(2).log; exit 1; }

# The top's views and trunk report are made again whenever another release or
# source is chosen for them, since the files' dates alone would not show it.
handoff_top_sources = $(HANDOFF_TOP_RELEASE) $(HANDOFF_TOP_DB) $(HANDOFF_TOP_NETLIST) $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_SPEF_DIR) $(HANDOFF_RUN_clf_top)

$(HANDOFF_WORK)/clf_top.sources: $(HANDOFF_DEF_clf_top) FORCE
	$(call stamp,$@,$(HANDOFF_DEF_clf_top),$(handoff_top_sources))

$(HANDOFF_WORK)/clf_fitter.views: $(HANDOFF_DEF_clf_fitter)
$(HANDOFF_WORK)/clf_top.views: $(HANDOFF_DEF_clf_top) $(HANDOFF_WORK)/clf_top.sources $(TOP)/plan.json scripts/lef_outline.py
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
	cp $(HANDOFF_GDS_$*) $(HANDOFF)/$*.gds
	cp $(HANDOFF_NETLIST_$*) $(HANDOFF)/$*.v
	touch $@

clf_fitter-handoff: $(HANDOFF_WORK)/clf_fitter.views
clf_top-handoff: $(HANDOFF_WORK)/clf_top.views

# TRUNK REPORTS
# The trunk check's table and its verdict for each level. A level whose trunk
# has misses is still handed over with them; only an unfinished check fails.
$(HANDOFF)/clf_fitter_trunk.txt: $(HANDOFF_DEF_clf_fitter)
$(HANDOFF)/clf_top_trunk.txt: $(HANDOFF_DEF_clf_top) $(HANDOFF_WORK)/clf_top.sources
$(HANDOFF)/%_trunk.txt $(HANDOFF)/%_trunk_nets.tsv: $(FITTER)/views/clf_fitter.lef scripts/trunk_check.py
	@mkdir -p $(HANDOFF)
	@$(call trunk_run,--level $* $(HANDOFF_DEF_$*) --report $(HANDOFF)/$*_trunk_nets.tsv) > $(HANDOFF)/$*_trunk.txt; \
		if ! tail -1 $(HANDOFF)/$*_trunk.txt | grep -q -E '^TRUNK CHECK (PASSED|FAILED)'; then \
			tail -5 $(HANDOFF)/$*_trunk.txt; echo "FAIL the trunk check of $* did not finish"; exit 1; fi; \
		echo "$*: $$(tail -1 $(HANDOFF)/$*_trunk.txt)"

handoff-trunk: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)_trunk.txt)

# GRID CURRENT REPORTS
# The current density check on the currents of the level's last full sign-off
# run, and every segment and via array that it judged, with its current, limit
# and ratio. The run must have judged this layout and GDS.
$(HANDOFF)/clf_fitter_current.txt: $(wildcard $(HANDOFF_RUN_clf_fitter)/report.json)
$(HANDOFF)/clf_top_current.txt: $(wildcard $(HANDOFF_RUN_clf_top)/report.json)
$(HANDOFF)/%_current.txt $(HANDOFF)/%_grid_currents.tsv: $(HANDOFF_WORK)/%.views $(FITTER)/views/clf_fitter.lef \
		scripts/current_density.py scripts/handoff_currents.py
	@$(call current_run,--level $* $(HANDOFF_RUN_$*) $(HANDOFF_DEF_$*)) > $(HANDOFF)/$*_current.txt; \
		if ! tail -1 $(HANDOFF)/$*_current.txt | grep -q -E '^CURRENT DENSITY CHECK (PASSED|FAILED)'; then \
			tail -5 $(HANDOFF)/$*_current.txt; echo "FAIL the current density check of $* did not finish"; exit 1; fi; \
		echo "$*: $$(tail -1 $(HANDOFF)/$*_current.txt)"
	$(PYTHON) scripts/handoff_currents.py --tech-lef $(TECH_LEF) --macro-lef $(SRAM_LEFS) $(FITTER)/views/clf_fitter.lef \
		--level $* $(HANDOFF_RUN_$*) $(HANDOFF_DEF_$*) --gds $(HANDOFF)/$*.gds \
		--check $(HANDOFF)/$*_current.txt --report $(HANDOFF)/$*_grid_currents.tsv

# READ-BACK
# Each view is read once by the tool that will use it: abstract and models in
# the router, netlists, constraints and parasitics in the timer, layouts in
# KLayout. The partition's views must also equal those the top was built
# with, and each level's slow and fast parasitics those of its final report.
READBACK := $(HANDOFF_WORK)/readback
handoff_check_libraries = $(if $(filter clf_top,$(1)),$(CELLS_$(call upper,$(2))) \
	$(SRAM_VIEWS)/lib/$(SRAM_256)_$(SRAM_CORNER_$(2)).lib $(HANDOFF)/clf_fitter_$(2).lib,$(call fitter_libraries,$(2)))
handoff_lef_check = LEVEL=$(1) LEF=$(2) LIBERTY_FILES="$(3)" PINS=$(HANDOFF_WORK)/$(1)_pins.tsv TECH_LEF=$(TECH_LEF) \
	DIE="$(call handoff_plan,$(1),die)" NOTCH="$(call handoff_plan,$(1),notch)" SUPPLY_LAYER=$(HANDOFF_SUPPLY_$(1)) \
	$(call pnr_run,$(PROJECT)/flow/handoff_lef_check.tcl)
handoff_timing_check = LEVEL=$(1) CORNER=$(2) MODE=$(3) NETLIST=$(4) SDC=$(5) SPEF=$(6) \
	CORNER_LIB_FILES="$(call handoff_check_libraries,$(1),$(2))" $(call pnr_run,$(PROJECT)/flow/handoff_timing_check.tcl)
handoff_gds_check = $(PYTHON) scripts/handoff_gds.py $(2) --top $(1) --lef $(3) --map $(PLATFORM_DIR)/sg13g2.map \
	--tech-lef $(TECH_LEF) $(if $(filter clf_top,$(1)),--notch $(call handoff_plan,$(1),notch))

# readback NAME,COMMAND: the command's log, and its PASS and FAIL lines; a
# command that fails without one, or prints none, gets a FAIL of its own.
readback = { $(2); } > $(READBACK)/$(1).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|lef/|timing/|gds/)' $(READBACK)/$(1).log; \
	if ! grep -q -E '^(PASS|FAIL)' $(READBACK)/$(1).log; then echo "FAIL $(1): no result (log $(READBACK)/$(1).log)"; \
	elif [ $$status -ne 0 ] && ! grep -q '^FAIL' $(READBACK)/$(1).log; then echo "FAIL $(1): exit status $$status (log $(READBACK)/$(1).log)"; fi
readback_timing = ( $(call readback,$(1),$(2)); ( $(call log_clean,$(READBACK)/$(1).log,timing/$(1)) ); \
	( $(call spef_clean,$(READBACK)/$(1).log,timing/$(1)) ) ) >> $(READBACK)/results.txt

$(HANDOFF)/readback.txt: $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF_WORK)/$(level).views) flow/handoff_lef_check.tcl \
		flow/handoff_timing_check.tcl scripts/handoff_gds.py
	@rm -rf $(READBACK) && mkdir -p $(READBACK) && rm -f $@
	@$(foreach level,$(HANDOFF_LEVELS),( $(call readback,lef_$(level),$(call handoff_lef_check,$(level),$(HANDOFF)/$(level).lef,$(foreach corner,$(CORNERS),$(HANDOFF)/$(level)_$(corner).lib))) ) >> $(READBACK)/results.txt$(newline))
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,$(CORNERS),$(call readback_timing,$(level)_$(corner)_func,$(call handoff_timing_check,$(level),$(corner),func,$(HANDOFF)/$(level).v,$(HANDOFF)/$(level)_func.sdc,$(HANDOFF)/$(level)_$(corner).spef))$(newline)))
	@$(foreach level,$(HANDOFF_LEVELS),$(call readback_timing,$(level)_slow_shift,$(call handoff_timing_check,$(level),slow,shift,$(HANDOFF)/$(level).v,$(HANDOFF)/$(level)_shift.sdc,$(HANDOFF)/$(level)_slow.spef))$(newline))
	@$(foreach level,$(HANDOFF_LEVELS),( $(call readback,$(level)_lvs_slow_func,$(call handoff_timing_check,$(level),slow,func,$(HANDOFF)/$(level)_lvs.v,$(HANDOFF)/$(level)_func.sdc,$(HANDOFF)/$(level)_slow.spef)); \
		if grep -q -E 'STA-16[0-9]+\]' $(READBACK)/$(level)_lvs_slow_func.log; then echo "FAIL timing/$(level)_lvs_slow_func: parasitics without a pin or node in the LVS netlist"; \
		else echo "PASS timing/$(level)_lvs_slow_func: every pin and node of the slow parasitics is in the LVS netlist"; fi ) >> $(READBACK)/results.txt$(newline))
	@$(foreach level,$(HANDOFF_LEVELS),( $(call readback,gds_$(level),$(call handoff_gds_check,$(level),$(HANDOFF)/$(level).gds,$(HANDOFF)/$(level).lef)) ) >> $(READBACK)/results.txt$(newline))
	@( $(foreach file,clf_fitter.lef $(foreach corner,$(CORNERS),clf_fitter_$(corner).lib clf_fitter_$(corner).spef),$(PYTHON) scripts/handoff_files.py same $(HANDOFF)/$(file) $(FITTER)/views/$(file);) \
		$(foreach level,$(HANDOFF_LEVELS),$(foreach corner,slow fast,$(PYTHON) scripts/handoff_files.py same $(HANDOFF)/$(level)_$(corner).spef $(HANDOFF_SPEF_DIR_$(level))/final_$(corner).spef;)) \
		for file in clf_fitter.gds clf_fitter.v; do \
			if cmp -s $(HANDOFF)/$$file $(FITTER)/views/$$file; then echo "PASS same: $(HANDOFF)/$$file is $(FITTER)/views/$$file byte for byte"; \
			else echo "FAIL same: $(HANDOFF)/$$file differs from $(FITTER)/views/$$file"; fi; done ) >> $(READBACK)/results.txt 2>&1
	@passed=$$(grep -c '^PASS' $(READBACK)/results.txt); failed=$$(grep -c '^FAIL' $(READBACK)/results.txt); \
		grep '^FAIL' $(READBACK)/results.txt; echo "read-back: $$passed passed, $$failed failed (log $(READBACK))"; \
		test $$failed -eq 0 && cp $(READBACK)/results.txt $@

# TARGETS
handoff-views: $(foreach level,$(HANDOFF_LEVELS),$(level)-handoff) handoff-trunk
	@$(call handoff_manifest,$(addsuffix -handoff,$(HANDOFF_LEVELS)) handoff-trunk)

handoff-check: handoff-views $(HANDOFF)/readback.txt
	@$(call handoff_manifest,$(addsuffix -handoff,$(HANDOFF_LEVELS)) handoff-trunk handoff-check)

handoff-currents: handoff-views $(foreach level,$(HANDOFF_LEVELS),$(HANDOFF)/$(level)_current.txt)
	@$(call handoff_manifest,$(addsuffix -handoff,$(HANDOFF_LEVELS)) handoff-trunk handoff-currents)

handoff: handoff-views handoff-check handoff-currents
	@$(call handoff_manifest,$(addsuffix -handoff,$(HANDOFF_LEVELS)) handoff-trunk handoff-check handoff-currents)

# BAD INPUTS
# Each read-back check and report writer must fail on a deliberately bad view
# and name the fault.
test-handoff-check: CHECK_TEST := $(HANDOFF_WORK)/test
test-handoff-check: $(HANDOFF)/readback.txt $(HANDOFF)/clf_fitter_current.txt
	@rm -rf $(CHECK_TEST) && mkdir -p $(CHECK_TEST)/lib $(CHECK_TEST)/stray $(CHECK_TEST)/currents
	@$(call expect_fail,$(call handoff_lef_check,clf_top,$(HANDOFF_WORK)/clf_top_abstract.lef,),lef_notch,FAIL lef/clf_top: obstructions in the notch: [1-9])
	@sed '/LAYER OVERLAP/,+2d' $(HANDOFF)/clf_top.lef > $(CHECK_TEST)/no_overlap.lef
	@$(call expect_fail,$(call handoff_lef_check,clf_top,$(CHECK_TEST)/no_overlap.lef,),lef_overlap,FAIL lef/clf_top: OVERLAP 0 boxes)
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
		text = re.sub(r"(\n  PIN \S+\n(?:.*\n)*?\s+RECT  )0 (\S+) ([\d.]+) ", lambda found: "%s5 %s %g " % (found.group(1), found.group(2), float(found.group(3)) + 5), text, count=1); \
		open(sys.argv[2], "w").write(text)' $(HANDOFF)/clf_top.lef $(CHECK_TEST)/pin_inside.lef
	@$(call expect_fail,$(call handoff_lef_check,clf_top,$(CHECK_TEST)/pin_inside.lef,),lef_pin,FAIL lef/clf_top: signal pin shapes off the die.s edge or in the notch: 1)
	@sed 's/pin("evt_valid")/pin("evt_valid_renamed")/' $(HANDOFF)/clf_top_slow.lib > $(CHECK_TEST)/lib/clf_top_slow.lib
	@grep -q evt_valid_renamed $(CHECK_TEST)/lib/clf_top_slow.lib
	@$(call expect_fail,$(call handoff_lef_check,clf_top,$(HANDOFF)/clf_top.lef,$(CHECK_TEST)/lib/clf_top_slow.lib),lib_pin,FAIL lef/clf_top: clf_top_slow: .* 1 without a LEF pin)
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
		open(sys.argv[2], "w").write(re.sub(r"\*D_NET .*?\*END\n", "", text, count=1, flags=re.S))' \
		$(HANDOFF)/clf_fitter_slow.spef $(CHECK_TEST)/missing_net.spef
	@$(call expect_fail,$(call handoff_timing_check,clf_fitter,slow,func,$(HANDOFF)/clf_fitter.v,$(HANDOFF)/clf_fitter_func.sdc,$(CHECK_TEST)/missing_net.spef),spef_net,FAIL timing/clf_fitter_slow_func: .* 1 with loads)
	@{ cat $(HANDOFF)/clf_fitter_func.sdc; echo 'set_false_path -to [get_cells no_such_register]'; } > $(CHECK_TEST)/unmatched.sdc
	@$(call expect_fail,( $(call handoff_timing_check,clf_fitter,slow,func,$(HANDOFF)/clf_fitter.v,$(CHECK_TEST)/unmatched.sdc,$(HANDOFF)/clf_fitter_slow.spef) \
		> $(CHECK_TEST)/unmatched_timing.log 2>&1; $(call log_clean,$(CHECK_TEST)/unmatched_timing.log,timing/unmatched) ),sdc_unmatched,a constraint matches nothing)
	@$(call expect_fail,$(call handoff_gds_check,clf_top,$(HANDOFF)/clf_fitter.gds,$(HANDOFF)/clf_top.lef),gds_top,FAIL gds/clf_top: top cells \[.clf_fitter.\])
	@$(PYTHON) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.dbu = 0.001; top = layout.create_cell("clf_top"); \
		die = [float(value) for value in sys.argv[1:5]]; notch = [float(value) for value in sys.argv[5:9]]; \
		top.shapes(layout.layer(189, 4)).insert(db.DBox(*die)); \
		top.shapes(layout.layer(30, 0)).insert(db.DBox(notch[0] + 10, notch[1] + 10, notch[0] + 20, notch[1] + 20)); \
		layout.write(sys.argv[9])' $(call handoff_plan,clf_top,die) $(call handoff_plan,clf_top,notch) $(CHECK_TEST)/metal_in_notch.gds
	@$(call expect_fail,$(call handoff_gds_check,clf_top,$(CHECK_TEST)/metal_in_notch.gds,$(HANDOFF)/clf_top.lef),gds_notch,FAIL gds/clf_top: metal and vias in the notch .*Metal3)
	@sed -E '/^  Metal1 /s/ratio [0-9.]+ at/ratio 0.300 at/' $(HANDOFF)/clf_fitter_current.txt > $(CHECK_TEST)/current_changed.txt
	@grep -q 'ratio 0.300 at' $(CHECK_TEST)/current_changed.txt
	@$(call expect_fail,$(PYTHON) scripts/handoff_currents.py --tech-lef $(TECH_LEF) --macro-lef $(SRAM_LEFS) $(FITTER)/views/clf_fitter.lef \
		--level clf_fitter $(CURRENT_FITTER_RUN) $(FITTER)/final.def --gds $(HANDOFF)/clf_fitter.gds --check $(CHECK_TEST)/current_changed.txt \
		--report $(CHECK_TEST)/currents.tsv,current_table,FAIL clf_fitter: worst ratio of V.. on Metal1 is 0\.[0-9]* in the table. 0.300)
	@$(call expect_fail,$(PYTHON) scripts/handoff_currents.py --tech-lef $(TECH_LEF) --macro-lef $(SRAM_LEFS) $(FITTER)/views/clf_fitter.lef \
		--level clf_fitter $(CURRENT_FITTER_RUN) $(FITTER)/placed.def --gds $(HANDOFF)/clf_fitter.gds --check $(HANDOFF)/clf_fitter_current.txt \
		--report $(CHECK_TEST)/currents.tsv,current_run,FAIL clf_fitter: the sign-off run in .* was not made on)
	@echo "views of another design" > $(CHECK_TEST)/stray/notes.txt
	@$(call expect_fail,$(PYTHON) scripts/handoff_files.py manifest $(CHECK_TEST)/stray $(handoff_sources),manifest_stray,holds files that the manifest does not know: notes.txt)
	@$(call expect_fail,$(PYTHON) scripts/handoff_files.py manifest $(CHECK_TEST)/lib $(handoff_sources) --require clf_top-handoff,manifest_missing,FAIL .*clf_top.gds is missing)
	@$(call expect_fail,$(PYTHON) scripts/handoff_files.py manifest $(CHECK_TEST)/lib --build $(BUILD_DIR) $(call handoff_level,clf_fitter),manifest_level,FAIL clf_top_slow.lib: no source given for clf_top)
	@cp $(HANDOFF)/clf_fitter_current.txt $(CHECK_TEST)/currents/
	@$(call expect_fail,$(PYTHON) scripts/handoff_files.py manifest $(CHECK_TEST)/currents --build $(BUILD_DIR) $(call handoff_level,clf_fitter),manifest_run,FAIL clf_fitter_current.txt: no sign-off run given for clf_fitter)
	@$(call expect_fail,$(PYTHON) scripts/handoff_files.py manifest $(CHECK_TEST)/lib --build $(BUILD_DIR) \
		--level clf_top $(HANDOFF_RELEASE_clf_top) $(BUILD_DIR)/no_such_database.odb $(HANDOFF_DEF_clf_top),manifest_source,FAIL source .*no_such_database.odb does not exist)
	@$(call expect_fail,$(PYTHON) scripts/handoff_files.py manifest $(CHECK_TEST)/lib --build $(BUILD_DIR) \
		--level clf_top $(HANDOFF_RELEASE_clf_top) $(PROJECT)/constraints/clf_top.sdc $(HANDOFF_DEF_clf_top),manifest_outside,FAIL source .*clf_top.sdc is not in the build folder)
	@echo "test-handoff-check: every bad input was caught"
