# OWN SIGN-OFF CHECKS
# Flat timing and the clock tree across both levels, the clock trunk, the grid's
# current density and the outline. Each reads the finished layouts and views and
# never builds them: make views first, or make signoff.
CHECKS ?= $(BUILD_DIR)/checks
SIGNOFF_FULL := $(BUILD_DIR)/signoff_full
CHECK_FITTER_VIEWS ?= $(FITTER)/views
CHECK_TOP_VIEWS ?= $(TOP)/views
CHECK_FITTER_DEF ?= $(FITTER)/final.def
CHECK_TOP_DEF ?= $(TOP)/final.def
CHECK_TOP_DB ?= $(TOP_RESULTS)/6_final.odb
CHECK_FITTER_FLOORPLAN ?= $(FITTER)/floorplan.def
CHECK_FITTER_PLAN ?= $(FITTER)/plan.json
CHECK_TOP_PLAN ?= $(TOP)/plan.json
CHECK_PENDING := signoff/pending
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
SRAM_LEFS := $(SRAM_VIEWS)/lef/$(SRAM_512).lef $(SRAM_VIEWS)/lef/$(SRAM_256).lef

# Targets of the specification
CLOCK_SKEW_LIMIT ?= 0.8
CLOCK_INSERTION_LIMIT ?= 5.1

.PHONY: own-checks flat-timing trunk-check current-check outline-check test-checks test-route-checks signoff ci-route \
	$(foreach corner,$(CORNERS),flat-timing-$(corner))

own-checks: flat-timing trunk-check current-check outline-check

# LOG VERDICTS
# A name in the constraints that matches nothing is only a warning to the timer,
# so the logs are searched for it. The views' SPEF names the antenna diodes
# (ANTENNA_ from the router's repair, partition_diode_ beside the partitions'
# inputs at the top), which the netlists leave out; any other SPEF mismatch
# fails. The top's
# diodes alone pass the timer's limit of 1,000 such warnings, so its notice
# that later ones are no longer printed is expected, and a mismatch after it
# would go unseen.
UNMATCHED := WARNING STA-[0-9]+\].*( not found|does nothing)
log_clean = if grep -E '$(UNMATCHED)' $(1) | head -5 | grep .; then \
	echo "FAIL $(2): a constraint matches nothing (log $(1))"; exit 1; fi
spef_clean = if grep -E 'STA-16[0-9]+\]' $(1) | grep -v 'no \(pin\|node\) \(ANTENNA\|partition_diode\)_[0-9]*:A' | grep -v 'STA-1654\] message limit' | head -5 | grep .; then \
	echo "FAIL $(2): the parasitics do not match the netlist (log $(1))"; exit 1; fi; \
	echo "$(2): $$(grep -E 'has no pin (ANTENNA|partition_diode)_' $(1) | sort -u | wc -l) diode pins in the parasitics are not in the netlists (each partition's counted once)"

# FLAT TIMING
# One session per corner; the netlists are linked from Liberty, so the
# partitions are timed through their gates, not through their timing views.
flat_libraries = $(CELLS_$(call upper,$(1))) $(SRAM_VIEWS)/lib/$(SRAM_256)_$(SRAM_CORNER_$(1)).lib \
	$(SRAM_VIEWS)/lib/$(SRAM_512)_$(SRAM_CORNER_$(1)).lib
flat_top_spef = $(if $(filter typ,$(1)),$(CHECKS)/flat/clf_top_typ.spef,$(CHECK_TOP_VIEWS)/clf_top_$(1).spef)

$(CHECKS)/flat/clf_top_typ.spef: $(CHECK_TOP_DB)
	@mkdir -p $(@D)
	CORNER=typ SPEF=$@ BUILD=$(BUILD_DIR) PROJECT=$(PROJECT) DATABASE=$(CHECK_TOP_DB) \
		CORNER_LIB_FILES="$(CELLS_TYP) $(SRAM_VIEWS)/lib/$(SRAM_256)_typ_1p20V_25C.lib $(CHECK_FITTER_VIEWS)/clf_fitter_typ.lib" \
		$(call pnr_run,$(PROJECT)/scripts/flat_extract.tcl) > $(CHECKS)/flat/extract_typ.log 2>&1 || \
		{ tail -20 $(CHECKS)/flat/extract_typ.log; exit 1; }

flat-timing-typ: $(CHECKS)/flat/clf_top_typ.spef

FLAT_DIR ?= $(CHECKS)/flat

$(foreach corner,$(CORNERS),flat-timing-$(corner)):
	@mkdir -p $(FLAT_DIR)
	@FLAT_CORNER=$(subst flat-timing-,,$@) FLAT_OUT=$(FLAT_DIR) TOP=clf_top PARTITION=clf_fitter \
		FLAT_LIBS="$(call flat_libraries,$(subst flat-timing-,,$@))" \
		TOP_NETLIST=$(CHECK_TOP_VIEWS)/clf_top.v PARTITION_NETLIST=$(CHECK_FITTER_VIEWS)/clf_fitter.v \
		TOP_SPEF=$(call flat_top_spef,$(subst flat-timing-,,$@)) \
		PARTITION_SPEF=$(CHECK_FITTER_VIEWS)/clf_fitter_$(subst flat-timing-,,$@).spef \
		TOP_SDC=$(or $(FLAT_TOP_SDC),$(PROJECT)/constraints/clf_top.sdc) \
		PARTITION_SDC=$(or $(FLAT_PARTITION_SDC),$(PROJECT)/constraints/clf_fitter.sdc) \
		CLOCK_SKEW_LIMIT=$(CLOCK_SKEW_LIMIT) CLOCK_INSERTION_LIMIT=$(CLOCK_INSERTION_LIMIT) \
		$(call pnr_run,$(PROJECT)/scripts/flat_timing.tcl) > $(FLAT_DIR)/$@.log 2>&1; status=$$?; \
		grep -E '^(setup|hold|clock|FAIL|flat timing)' $(FLAT_DIR)/$@.log; \
		grep -E '^ERROR|^Error' $(FLAT_DIR)/$@.log; \
		$(call log_clean,$(FLAT_DIR)/$@.log,$@); \
		$(call spef_clean,$(FLAT_DIR)/$@.log,$@); \
		exit $$status

flat-timing:
	@failed=0; for corner in $(CORNERS); do \
		$(MAKE) --no-print-directory flat-timing-$$corner || failed=$$((failed + 1)); done; \
	echo "flat timing: $$failed of $(words $(CORNERS)) corners failed"; test $$failed -eq 0

# CLOCK TRUNK
trunk_run = $(PYTHON) scripts/trunk_check.py --tech-lef $(TECH_LEF) --cell-lef $(STDCELL_LEF) --liberty $(CELLS_SLOW) \
	--macro-lef $(SRAM_LEFS) $(CHECK_FITTER_VIEWS)/clf_fitter.lef --pending $(CHECK_PENDING) $(1)

trunk-check:
	@mkdir -p $(CHECKS)
	@$(call trunk_run,--level clf_fitter $(CHECK_FITTER_DEF) --level clf_top $(CHECK_TOP_DEF) --report $(CHECKS)/trunk_nets.tsv --runs $(CHECKS)/trunk_runs.tsv) > $(CHECKS)/trunk.txt; \
		status=$$?; cat $(CHECKS)/trunk.txt; exit $$status

# GRID CURRENT DENSITY
# Reads the per-segment currents of the last full sign-off run of each level.
CURRENT_FITTER_RUN ?= $(SIGNOFF_FULL)/clf_fitter
CURRENT_TOP_RUN ?= $(SIGNOFF_FULL)/clf_top
current_run = $(PYTHON) scripts/current_density.py --tech-lef $(TECH_LEF) --macro-lef $(SRAM_LEFS) $(CHECK_FITTER_VIEWS)/clf_fitter.lef $(1)

current-check:
	@mkdir -p $(CHECKS)
	@$(call current_run,--level clf_fitter $(CURRENT_FITTER_RUN) $(CHECK_FITTER_DEF) \
		--level clf_top $(CURRENT_TOP_RUN) $(CHECK_TOP_DEF)) > $(CHECKS)/current.txt; \
		status=$$?; cat $(CHECKS)/current.txt; exit $$status

# OUTLINE
outline_run = $(PYTHON) scripts/outline_check.py --lef $(STDCELL_LEF) $(SRAM_LEFS) $(CHECK_FITTER_VIEWS)/clf_fitter.lef \
	--partition-floorplan $(CHECK_FITTER_FLOORPLAN) --partition-def $(CHECK_FITTER_DEF) --partition-plan $(CHECK_FITTER_PLAN) \
	--top-def $(CHECK_TOP_DEF) --top-plan $(CHECK_TOP_PLAN) $(1)

outline-check:
	@mkdir -p $(CHECKS)
	@$(call outline_run) > $(CHECKS)/outline.txt; status=$$?; cat $(CHECKS)/outline.txt; exit $$status

# EXTRA DRC RULES
# The kit's extra rules, which the sign-off configurations leave out at this
# size, through the sign-off command's drc group alone, from a copy of each
# level's configuration with the extra rules switched on. The kit's macros are
# black boxes there. The extra front-end rules at the top ran past the
# command's 180-minute limit, so the copies raise its patience.
EXTRA_SIGNOFF := $(BUILD_DIR)/signoff_extra
EXTRA_PATIENCE ?= 6
# EXTRA_LEVELS picks the levels; each run takes about one to two hours.
EXTRA_LEVELS ?= clf_fitter clf_top
extra_rules_top = signoff run $(EXTRA_SIGNOFF)/$(1)_extra.toml -D build=$(BUILD) -D fitter_report=$(SIGNOFF_FULL)/clf_fitter/report.json \
	-j $(THREADS) --only drc --out $(EXTRA_SIGNOFF)/$(1)
.PHONY: extra-rules-signoff
extra-rules-signoff:
	@mkdir -p $(EXTRA_SIGNOFF)
	@for level in $(EXTRA_LEVELS); do \
		{ echo 'patience = $(EXTRA_PATIENCE)'; sed 's/^extra_rules = false$$/extra_rules = true/' signoff/$$level.toml; } > $(EXTRA_SIGNOFF)/$${level}_extra.toml; \
		grep -q '^extra_rules = true$$' $(EXTRA_SIGNOFF)/$${level}_extra.toml || { echo "no extra_rules switch in signoff/$$level.toml"; exit 1; }; \
	done
	$(if $(filter clf_fitter,$(EXTRA_LEVELS)),signoff run $(EXTRA_SIGNOFF)/clf_fitter_extra.toml -D build=$(BUILD) -j $(THREADS) --only drc --out $(EXTRA_SIGNOFF)/clf_fitter)
	$(if $(filter clf_top,$(EXTRA_LEVELS)),$(call extra_rules_top,clf_top))

# BAD INPUTS
# Each own check must fail on a deliberately bad input and name the fault. A
# case passes only when the check exits non-zero and prints the expected line.
CHECK_TEST := $(CHECKS)/test
expect_fail = if $(1) > $(CHECK_TEST)/$(2).log 2>&1; then \
	echo "FAIL $(2): the bad input passed"; exit 1; fi; \
	if grep -q -E '$(3)' $(CHECK_TEST)/$(2).log; then echo "caught $(2): $$(grep -m1 -E '$(3)' $(CHECK_TEST)/$(2).log)"; \
	else tail -5 $(CHECK_TEST)/$(2).log; echo "FAIL $(2): failed without the expected line"; exit 1; fi
CHECK_TEST_FITTER_DB ?= $(FITTER_RESULTS)/5_4_trunk_eco.odb
CHECK_TEST_FITTER_LEVEL ?= $(FITTER)
CHECK_TEST_CURRENTS ?= $(CURRENT_FITTER_RUN)

test-checks:
	@rm -rf $(CHECK_TEST) && mkdir -p $(CHECK_TEST)/ir $(CHECK_TEST)/level
	@sed 's/expr {$$mode eq "shift" ? 40.0 : 8.0}/expr {$$mode eq "shift" ? 40.0 : 6.0}/' constraints/clf_top.sdc > $(CHECK_TEST)/fast_clock.sdc
	@grep -q 'shift" ? 40.0 : 6.0' $(CHECK_TEST)/fast_clock.sdc
	@$(call expect_fail,$(MAKE) --no-print-directory FLAT_DIR=$(CHECK_TEST)/flat flat-timing-typ FLAT_TOP_SDC=$(CHECK_TEST)/fast_clock.sdc,flat_setup,FAIL setup/func/typ)
	@$(call expect_fail,$(MAKE) --no-print-directory FLAT_DIR=$(CHECK_TEST)/flat flat-timing-fast CLOCK_SKEW_LIMIT=0.05 CLOCK_INSERTION_LIMIT=0.5,flat_tree,FAIL (skew|insertion)/clk/fast)
	@{ cat constraints/clf_top.sdc; echo 'set_false_path -to [get_cells u_merger.no_such_register]'; } > $(CHECK_TEST)/unmatched.sdc
	@$(call expect_fail,$(MAKE) --no-print-directory FLAT_DIR=$(CHECK_TEST)/flat flat-timing-fast FLAT_TOP_SDC=$(CHECK_TEST)/unmatched.sdc,flat_unmatched,a constraint matches nothing)
	@{ cat constraints/clf_fitter.sdc; echo 'set_false_path -from [get_ports lnk_valid]'; } > $(CHECK_TEST)/partition_exception.sdc
	@$(call expect_fail,$(MAKE) --no-print-directory FLAT_DIR=$(CHECK_TEST)/flat flat-timing-fast FLAT_PARTITION_SDC=$(CHECK_TEST)/partition_exception.sdc,flat_exception,exception that the flat run does not apply)
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
		net = re.search(r"^    - (clknet_0_clk) .*?;\n", text, re.S | re.M); body = net.group(0); \
		open(sys.argv[2], "w").write(text.replace(body, body.replace("Metal4 (", "Metal3 (").replace("Metal5 (", "Metal3 (")))' \
		$(CHECK_FITTER_DEF) $(CHECK_TEST)/trunk_metal3.def
	@$(call expect_fail,$(call trunk_run,--level clf_fitter $(CHECK_TEST)/trunk_metal3.def),trunk_layer,MISS clf_fitter: trunk net clknet_0_clk runs .* on Metal3)
	@sed 's/+ LAYER Metal4 WIDTH 400 SPACING 420/+ LAYER Metal4 WIDTH 200 SPACING 210/' $(CHECK_FITTER_DEF) > $(CHECK_TEST)/trunk_rule.def
	@$(call expect_fail,$(call trunk_run,--level clf_fitter $(CHECK_TEST)/trunk_rule.def),trunk_rule,MISS clf_fitter: rule clock_trunk .* Metal4 width 0.2)
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
		sram = re.search(r"^    - (\S+u_sram\.u_macro) RM_\S+ \+ \w+ \( (\d+) (\d+) \)", text, re.M); x, y = int(sram.group(2)), int(sram.group(3)); \
		wire = "      NEW Metal4 ( %d %d ) ( %d * )\n" % (x + 10000, y + 100000, x + 400000); \
		open(sys.argv[2], "w").write(re.sub(r"(^    - clknet_0_clk .*?\n.*?\n)", lambda found: found.group(1) + wire, text, count=1, flags=re.M))' \
		$(CHECK_FITTER_DEF) $(CHECK_TEST)/trunk_sram.def
	@$(call expect_fail,$(call trunk_run,--level clf_fitter $(CHECK_TEST)/trunk_sram.def),trunk_sram,MISS clf_fitter: trunk net clknet_0_clk runs on Metal4 over)
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
		trunk = re.search(r"^      NEW Metal4 \( (\d+) (\d+) \) \( \* (\d+) \)\n", re.search(r"^    - clknet_0_clk .*?;\n", text, re.S | re.M).group(0), re.M); \
		x, y1, y2 = (int(value) for value in trunk.groups()); \
		wire = "      NEW Metal4 ( %d %d ) ( * %d )\n" % (x + 600, min(y1, y2), min(y1, y2) + 5000); \
		open(sys.argv[2], "w").write(re.sub(r"(^    - clknet_leaf_0_clk .*?\n.*?\n)", lambda found: found.group(1) + wire, text, count=1, flags=re.M))' \
		$(CHECK_FITTER_DEF) $(CHECK_TEST)/trunk_spacing.def
	@$(call expect_fail,$(call trunk_run,--level clf_fitter $(CHECK_TEST)/trunk_spacing.def),trunk_spacing,MISS clf_fitter: trunk net clknet_0_clk is 0.300 um from clknet_leaf_0_clk)
	@touch $(CHECK_TEST)/empty_pending
	@$(PYTHON) -c 'import re, sys; text = open(sys.argv[1]).read(); \
		net = next(found.group(0) for found in re.finditer(r"^    - \S+ .*?;\n", text, re.S | re.M) \
			if " GCLK )" in found.group(0) and " + NONDEFAULTRULE clock_trunk" in found.group(0)); \
		open(sys.argv[2], "w").write(text.replace(net, net.replace(" + NONDEFAULTRULE clock_trunk", "")))' \
		$(CHECK_TOP_DEF) $(CHECK_TEST)/trunk_gated.def
	@$(call expect_fail,$(call trunk_run,--level clf_top $(CHECK_TEST)/trunk_gated.def --pending $(CHECK_TEST)/empty_pending),trunk_gated,MISS clf_top: trunk net \S+ has no non-default rule)
	@$(PYTHON) -c 'import csv, sys; rows = list(csv.reader(open(sys.argv[1]))); \
		index = next(i for i, row in enumerate(rows) if i and row[0] == row[3] == "Metal5"); rows[index][6] = "0.05"; \
		csv.writer(open(sys.argv[2], "w", newline="")).writerows(rows)' \
		$(firstword $(wildcard $(CHECK_TEST_CURRENTS)/ir/VSS.current.csv) missing_currents) $(CHECK_TEST)/ir/VSS.current.csv
	@$(call expect_fail,$(call current_run,--level clf_fitter $(CHECK_TEST) $(CHECK_FITTER_DEF)),current_high,MISS clf_fitter: VSS on Metal5 carries)
	@$(call expect_fail,$(PYTHON) scripts/current_density.py --tech-lef $(TECH_LEF) --level clf_fitter $(CHECK_TEST_CURRENTS) $(CHECK_FITTER_DEF),current_unmatched,MISS clf_fitter: [0-9]+ segments of V.. lie on no grid shape)
	@mkdir -p $(CHECK_TEST)/via_far/ir $(CHECK_TEST)/via_off/ir
	@$(PYTHON) -c 'import csv, sys; rows = list(csv.reader(open(sys.argv[1]))); \
		index = next(i for i, row in enumerate(rows) if i and row[0] == "Metal5" and row[3] == "TopMetal1" and row[1:3] == row[4:6]); \
		x, y = float(rows[index][1]), float(rows[index][2]); \
		rows[index][1:3], rows[index][4:6] = ["%.4f" % (x + 12), "%.4f" % y], ["%.4f" % x, "%.4f" % (y + 12)]; \
		csv.writer(open(sys.argv[2] + "/via_far/ir/VSS.current.csv", "w", newline="")).writerows(rows); \
		rows[index][1:3], rows[index][4:6] = ["%.4f" % x, "%.4f" % (y + 5)], ["%.4f" % (x + 5), "%.4f" % y]; \
		csv.writer(open(sys.argv[2] + "/via_off/ir/VSS.current.csv", "w", newline="")).writerows(rows)' \
		$(firstword $(wildcard $(CHECK_TEST_CURRENTS)/ir/VSS.current.csv) missing_currents) $(CHECK_TEST)
	@$(call expect_fail,$(call current_run,--level clf_fitter $(CHECK_TEST)/via_far $(CHECK_FITTER_DEF)),current_via_far,MISS clf_fitter: 1 segments of VSS lie on no grid shape or via)
	@$(call expect_fail,$(call current_run,--level clf_fitter $(CHECK_TEST)/via_off $(CHECK_FITTER_DEF)),current_via_off,MISS clf_fitter: 1 segments of VSS lie on no grid shape or via)
	@mkdir -p $(CHECK_TEST)/split/ir
	@$(PYTHON) -c 'import csv, sys; rows = list(csv.reader(open(sys.argv[1]))); \
		index = next(i for i, row in enumerate(rows) if i and row[0] == "Metal4" and row[3] == "Metal5" and rows[i + 1][:4] == row[:4]); \
		rows[index][6] = rows[index + 1][6] = "0.0042"; \
		csv.writer(open(sys.argv[2], "w", newline="")).writerows(rows)' \
		$(firstword $(wildcard $(CHECK_TEST_CURRENTS)/ir/VSS.current.csv) missing_currents) $(CHECK_TEST)/split/ir/VSS.current.csv
	@$(call expect_fail,$(call current_run,--level clf_fitter $(CHECK_TEST)/split $(CHECK_FITTER_DEF)),current_split,MISS clf_fitter: VSS on Via4 carries)
	@$(call expect_fail,$(call outline_run,--max-channel 30),outline_channel,MISS clf_top: the channel between u_fitter0 and u_fitter1 is 40.00 um)
	@$(MAKE) --no-print-directory test-route-checks
	@echo "test-checks: every bad input was caught"

# The route checks' cases need only the routed partition, so CI runs them too.
ROUTE_TEST := $(CHECK_TEST)/route_checks
route_test = $(call route_check,clf_fitter,$(1),$(CHECK_TEST_FITTER_DB),$(2),$(3),$(call fitter_libraries,slow),$(ROUTE_TEST)/route,$(4))
BAD_MARKER := violation type: Short\n\tsrcs: net:a net:b\n\tbbox = (1.0, 1.0) - (1.2, 1.2) on Layer Metal2\n

test-route-checks:
	@rm -rf $(ROUTE_TEST) && mkdir -p $(ROUTE_TEST)/level $(ROUTE_TEST)/clean
	@cp $(CHECK_TEST_FITTER_LEVEL)/trunk_eco_summary.txt $(CHECK_TEST_FITTER_LEVEL)/trunk_eco_fast_summary.txt $(ROUTE_TEST)/level/
	@sed -i 's/^setup_wns_ns .*/setup_wns_ns -0.120/' $(ROUTE_TEST)/level/trunk_eco_summary.txt
	@printf '$(BAD_MARKER)' > $(ROUTE_TEST)/level/marker_drc.rpt
	@printf '$(BAD_MARKER)\tcongestion: 3 tracks\n' > $(ROUTE_TEST)/clean/unparsed_drc.rpt
	@printf 'violation type: Short\n\tsrcs: net:a net:b\n' > $(ROUTE_TEST)/clean/boxless_drc.rpt
	@touch $(ROUTE_TEST)/clean/empty_drc.rpt
	@touch -d '2000-01-01' $(ROUTE_TEST)/clean/stale_drc.rpt
	@grep -v 'set_output_delay.*scan_out' constraints/clf_fitter.sdc > $(ROUTE_TEST)/open_outputs.sdc
	@{ cat constraints/clf_fitter.sdc; echo 'set_false_path -to [get_cells u_solver.no_such_register]'; } > $(ROUTE_TEST)/unmatched_partition.sdc
	@$(call expect_fail,$(call route_test,func,$(ROUTE_TEST)/level,$(ROUTE_TEST)/level/marker_drc.rpt,CHECK_SDC=$(ROUTE_TEST)/open_outputs.sdc),route_constraints,FAIL constraints/func [1-9])
	@$(call expect_fail,$(call route_test,func,$(ROUTE_TEST)/level,$(ROUTE_TEST)/level/marker_drc.rpt,),route_slack,FAIL setup/slow WNS -0.120)
	@$(call expect_fail,$(call route_test,func,$(CHECK_TEST_FITTER_LEVEL),$(ROUTE_TEST)/level/marker_drc.rpt,),route_drc,FAIL router_drc 1 violations)
	@$(call expect_fail,$(call route_test,func,$(CHECK_TEST_FITTER_LEVEL),$(ROUTE_TEST)/clean/missing_drc.rpt,),route_drc_missing,FAIL router_drc no router DRC report)
	@$(call expect_fail,$(call route_test,func,$(CHECK_TEST_FITTER_LEVEL),$(ROUTE_TEST)/clean/unparsed_drc.rpt,),route_drc_unparsed,FAIL router_drc 1 unparsed lines)
	@$(call expect_fail,$(call route_test,func,$(CHECK_TEST_FITTER_LEVEL),$(ROUTE_TEST)/clean/boxless_drc.rpt,),route_drc_boxless,FAIL router_drc 0 unparsed lines and 0 boxes for 1 markers)
	@$(call expect_fail,$(call route_test,func,$(CHECK_TEST_FITTER_LEVEL),$(ROUTE_TEST)/clean/stale_drc.rpt,),route_drc_stale,FAIL router_drc the router DRC report .* is older than)
	@$(call expect_fail,$(call route_test,shift,$(CHECK_TEST_FITTER_LEVEL),$(ROUTE_TEST)/clean/empty_drc.rpt,CHECK_SDC=$(ROUTE_TEST)/unmatched_partition.sdc),route_unmatched,a constraint matches nothing)
	@DATABASE=$(CHECK_TEST_FITTER_DB) FAULT_DATABASE=$(ROUTE_TEST)/short.odb $(call pnr_run,$(PROJECT)/scripts/route_short.tcl) > $(ROUTE_TEST)/short.log 2>&1 && \
		DATABASE=$(ROUTE_TEST)/short.odb ROUTE_DRC=$(ROUTE_TEST)/short_drc.rpt $(call pnr_run,$(PROJECT)/flow/route_drc.tcl) >> $(ROUTE_TEST)/short.log 2>&1 || \
		{ tail -20 $(ROUTE_TEST)/short.log; echo "FAIL route_drc_short: no faulty copy or report"; exit 1; }
	@$(call expect_fail,$(call route_check,clf_fitter,func,$(ROUTE_TEST)/short.odb,$(CHECK_TEST_FITTER_LEVEL),$(ROUTE_TEST)/short_drc.rpt,$(call fitter_libraries,slow),$(ROUTE_TEST)/short,),route_drc_short,FAIL router_drc [1-9][0-9]* violations)
	@echo "test-route-checks: every bad input was caught"

# CI THROUGH ROUTING
# Both levels at full size through detailed routing, the routed repair and the
# trunk ECO, whose database each level keeps; the top needs the partition's
# views, so the partition goes on to its GDS. Each level's final routed
# database is then held to its constraints in both modes, its placement, macros
# and supplies, its wiring, the router's DRC report on that database and the
# slack of the flow's reports of that stage, at the slow and fast corners. A
# router DRC marker or negative slack passes only when signoff/pending lists it.
# route_check LEVEL,MODE,DATABASE,LEVEL_DIR,DRC,LIBRARIES,STEM,ENV
route_check = ( $(8) DESIGN_NAME=$(1) CLF_MODE=$(2) DATABASE=$(3) LEVEL_DIR=$(4) ROUTE_DRC=$(5) CORNER_LIB_FILES="$(6)" \
	SUMMARY_STAGE=trunk_eco CHECK_REPORT=$(7)_$(1)_$(2).txt PENDING=$(PROJECT)/$(CHECK_PENDING) PROJECT=$(PROJECT) BUILD=$(BUILD_DIR) \
	$(call pnr_run,$(PROJECT)/flow/route_checks.tcl) > $(7)_$(1)_$(2).log 2>&1; status=$$?; \
	grep -E '^(PASS|FAIL|Error)' $(7)_$(1)_$(2).log; $(call log_clean,$(7)_$(1)_$(2).log,$(1)/$(2)); exit $$status )
route_drc = $(BUILD_DIR)/$(1)/final_route_drc.rpt
final_routed = $(call results,$(1))/5_4_trunk_eco.odb

# The checks still run on whatever was routed after a failed build, so that the
# log shows the router's DRC count and the rest.
ci-route:
	@mkdir -p $(CHECKS)/route; failed=0; \
	if ! $(MAKE) --no-print-directory clf_fitter-trunk-eco clf_top-trunk-eco > $(CHECKS)/route/build.log 2>&1; then \
		tail -30 $(CHECKS)/route/build.log; echo "FAIL build through the trunk ECO (log $(CHECKS)/route/build.log)"; failed=1; fi; \
	for mode in func shift; do \
		if [ -f $(call final_routed,clf_fitter) ]; then \
			$(call route_check,clf_fitter,$$mode,$(call final_routed,clf_fitter),$(FITTER),$(call route_drc,clf_fitter),$(call fitter_libraries,slow),$(CHECKS)/route/check,) || failed=$$((failed + 1)); \
		else echo "FAIL clf_fitter: no final routed database"; failed=$$((failed + 1)); fi; \
		if [ -f $(call final_routed,clf_top) ]; then \
			$(call route_check,clf_top,$$mode,$(call final_routed,clf_top),$(TOP),$(call route_drc,clf_top),$(call top_libraries,slow),$(CHECKS)/route/check,) || failed=$$((failed + 1)); \
		else echo "FAIL clf_top: no final routed database"; failed=$$((failed + 1)); fi; \
	done; \
	echo "route checks: $$failed failed"; test $$failed -eq 0

# FULL SIGN-OFF
# Builds every level to GDS and views (from a clean checkout, everything; in a
# used tree, what the content stamps say has changed), then runs the sign-off
# command on each level, one at a time, and the own checks. Every step runs
# even after another failed, except after a failed build, and the last line
# counts the steps.
SIGNOFF_STEPS := signoff-clf_fitter signoff-clf_top flat-timing trunk-check current-check outline-check scan-sim xprop-sim \
	xprop-sim-netlist
.PHONY: signoff-build signoff-clf_fitter signoff-clf_top

signoff-build:
	$(MAKE) --no-print-directory kit views

# SIGNOFF_ONLY (groups or checks) shortens the command's runs while the target
# itself is being tried; a run with it ends PARTIAL and signs nothing off.
signoff_only = $(if $(SIGNOFF_ONLY),--only $(SIGNOFF_ONLY))

# RELEASE=1 runs the command with its release bars.
signoff_release = $(if $(filter 1,$(RELEASE)),--release)

signoff-clf_fitter:
	signoff run signoff/clf_fitter.toml -D build=$(BUILD) -j $(THREADS) $(signoff_only) $(signoff_release) --out $(SIGNOFF_FULL)/clf_fitter

signoff-clf_top:
	signoff run signoff/clf_top.toml -D build=$(BUILD) -D fitter_report=$(SIGNOFF_FULL)/clf_fitter/report.json \
		-j $(THREADS) $(signoff_only) $(signoff_release) --out $(SIGNOFF_FULL)/clf_top

signoff:
	@mkdir -p $(SIGNOFF_FULL); \
	if ! $(MAKE) --no-print-directory signoff-build > $(SIGNOFF_FULL)/signoff-build.log 2>&1; then \
		tail -40 $(SIGNOFF_FULL)/signoff-build.log; echo "FAIL signoff-build"; \
		echo "signoff: the build failed, so nothing was checked"; exit 1; fi; \
	echo "PASS signoff-build"; passed=1; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory $$step > $(SIGNOFF_FULL)/$$step.log 2>&1; then \
			passed=$$((passed + 1)); verdict=PASS; \
		else \
			failed=$$((failed + 1)); verdict=FAIL; \
		fi; \
		grep -h -E '^(SIGNOFF|FAIL|MISS|flat timing|route checks)' $(SIGNOFF_FULL)/$$step.log | head -20 | sed 's/^/  /'; \
		echo "$$verdict $$step ($$(( $$(date +%s) - start )) s)"; \
	done; \
	echo "signoff: $$passed passed, $$failed failed"; \
	test $$failed -eq 0
