# FUNCTIONAL ECO, RELEASE 1.2
# The released sources stay as they are. The change lives in eco/ as patches,
# which are applied to a copy of the sources under the build folder; the
# design description of the copy names the patched files.
ECO := $(BUILD_DIR)/eco
ECO_SOURCE := $(ECO)/source
ECO_PATCHES := $(sort $(wildcard eco/*.patch))
ECO_COPIED := rtl tb model tests designs constraints

$(ECO)/source.inputs: FORCE
	$(call stamp,$@,$(ECO_PATCHES) $(shell find $(ECO_COPIED) -type f | sort),$(ECO_PATCHES))

# A patch that no longer applies cleanly fails here, never later.
$(ECO_SOURCE)/designs/clf_top.json: $(ECO)/source.inputs
	rm -rf $(ECO_SOURCE) && mkdir -p $(ECO_SOURCE)
	cp -r $(ECO_COPIED) $(ECO_SOURCE)/
	$(foreach patch,$(ECO_PATCHES),patch -p1 --forward --no-backup-if-mismatch -s -d $(ECO_SOURCE) < $(patch)$(newline))
	$(PYTHON) scripts/eco_design.py designs/clf_top.json $(ECO_SOURCE)/designs/clf_top.json \
		--prefix $(patsubst $(PROJECT)/%,%,$(ECO_SOURCE)) --out $(ECO)/clf_top.json

eco-source: $(ECO_SOURCE)/designs/clf_top.json
.PHONY: eco-source

# The unit testbenches on the patched copy, run from its root.
eco-unit-benches: $(ECO_SOURCE)/designs/clf_top.json
	$(MAKE) --no-print-directory UNIT_ROOT=$(ECO_SOURCE) UNIT_DIR=$(ECO)/unit unit-benches
.PHONY: eco-unit-benches

# PATCHED SYNTHESIS
# The same script and constraints as the released top, on the patched sources.
ECO_TOP_RTL := $(addprefix $(ECO_SOURCE)/,$(TOP_RTL))

$(ECO)/synth.inputs: $(ECO_SOURCE)/designs/clf_top.json FORCE
	$(call stamp,$@,$(ECO_TOP_RTL) constraints/clf_top.sdc tools/synth.tcl,$(TOP_RTL) $(CLOCK_GATING))

$(ECO)/synth.v: $(ECO)/synth.inputs
	$(call synth_run,clf_top,$@,$(PROJECT)/constraints/clf_top.sdc,clf_fitter,$(ECO_TOP_RTL)) \
		> $(ECO)/synth.log 2>&1 || { tail -30 $(ECO)/synth.log; exit 1; }

eco-synth: $(ECO)/synth.v
.PHONY: eco-synth

# NETLIST CHANGES
# What the patched synthesis changes, as gates added, removed and rewired in
# the released synthesis, whose names the routed top keeps.
ECO_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef $(STDCELL_LEF) $(SRAM_VIEWS)/lef/$(SRAM_256).lef $(FITTER)/views/clf_fitter.lef

$(ECO)/changes.inputs: $(ECO)/synth.v $(TOP)/synth.v FORCE
	$(call stamp,$@,$(ECO)/synth.v $(TOP)/synth.v $(ECO_CHANGES_SCRIPT) $(FITTER)/views/clf_fitter.lef)

$(ECO)/changes.tsv: $(ECO)/changes.inputs
	CORNER_LIB_FILES="$(call top_libraries,slow)" LEF_FILES="$(ECO_LEFS)" DESIGN_NAME=clf_top \
		RELEASED_NETLIST=$(TOP)/synth.v PATCHED_NETLIST=$(ECO)/synth.v CHANGES=$@ \
		$(call pnr_run,$(ECO_CHANGES_SCRIPT)) > $(ECO)/changes.log 2>&1 || { tail -30 $(ECO)/changes.log; rm -f $@; exit 1; }
	@grep '^eco changes' $(ECO)/changes.log

# ECO ON THE ROUTED TOP
# The released top's final database is the start; the ECO's database takes the
# place of the fill stage in a flow variant of its own, from which the stock
# flow writes the final database, netlist and GDS.
ECO_RESULTS := $(BUILD_DIR)/clf_top/flow/results/ihp-sg13g2/clf_top/eco

$(ECO)/route.inputs: $(ECO)/changes.tsv $(TOP)/final.def FORCE
	$(call stamp,$@,$(ECO)/changes.tsv $(TOP)/final.def flow/eco.tcl flow/settings.mk flow/clf_top/config.mk constraints/clf_top.sdc)

$(ECO)/eco.def: $(ECO)/route.inputs
	@mkdir -p $(ECO_RESULTS)
	DATABASE=$(TOP_RESULTS)/6_final.odb CHANGES=$(ECO)/changes.tsv ECO_DATABASE=$(ECO_RESULTS)/6_1_fill.odb ECO_DEF=$@ \
		ECO_SUMMARY=$(ECO)/eco_summary.tsv REPORTS_DIR=$(ECO) BUILD=$(BUILD_DIR) PROJECT=$(PROJECT) CLF_MODE=any \
		CORNER_LIB_FILES="$(call top_libraries,slow)" $(ECO_SETTINGS) \
		$(call pnr_run,$(PROJECT)/flow/eco.tcl) > $(ECO)/eco.log 2>&1 || { tail -30 $(ECO)/eco.log; rm -f $@; exit 1; }
	@grep '^eco:' $(ECO)/eco.log

$(ECO)/final.def: $(ECO)/eco.def
	cp $(TOP_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(call flow_run,clf_top,FLOW_VARIANT=eco do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,eco_final)
	cp $(ECO_RESULTS)/6_final.gds $(ECO)/final.gds
	$(foreach corner,$(CORNERS),$(call eco_report,$(ECO),$(ECO_RESULTS)/6_final.odb,$(corner))$(newline))

# eco_report FOLDER,DATABASE,CORNER: the top's final stage report of a database
eco_report = LEVEL_DIR=$(1) DESIGN_NAME=clf_top PROJECT=$(PROJECT) BUILD=$(BUILD_DIR) CLF_MODE=any STAGE=final DATABASE=$(2) CORNER=$(3) \
	CORNER_LIB_FILES="$(call top_libraries,$(3))" $(call pnr_run,$(PROJECT)/flow/report.tcl) > $(1)/final_$(3)_report.log 2>&1 || \
	{ tail -30 $(1)/final_$(3)_report.log; exit 1; }

# The released top at the typical corner, for the before-and-after table.
$(ECO)/release/final_typ_summary.txt: $(TOP)/final.def
	@mkdir -p $(ECO)/release
	$(call eco_report,$(ECO)/release,$(TOP_RESULTS)/6_final.odb,typ)

eco-route: $(ECO)/eco.def
eco-gds: $(ECO)/final.def $(ECO)/release/final_typ_summary.txt
.PHONY: eco-route eco-gds

# VIEWS OF THE ECO'S TOP
# The partition's views stay those of release 1.1.
ECO_VIEWS := $(ECO)/views

$(ECO_VIEWS)/clf_top.v: $(ECO)/final.def
	@mkdir -p $(ECO_VIEWS)
	cp $(ECO_RESULTS)/6_final.v $@
	cp $(ECO)/final.gds $(ECO_VIEWS)/clf_top.gds
	cp $(ECO)/final_slow.spef $(ECO_VIEWS)/clf_top_slow.spef
	cp $(ECO)/final_fast.spef $(ECO_VIEWS)/clf_top_fast.spef
	cp constraints/clf_top.sdc $(ECO_VIEWS)/clf_top.sdc

eco-views: $(ECO_VIEWS)/clf_top.v
.PHONY: eco-views

# OWN CHECKS ON THE ECO'S TOP
# The same checks as on the released top, each reading the ECO's layout,
# netlist and parasitics, and the patched RTL where a check reads RTL.
ECO_CHECKS := $(BUILD_DIR)/checks_eco
ECO_SIM_RTL := $(abspath $(ECO_SOURCE)/rtl/clf_pkg.sv $(filter-out $(ECO_SOURCE)/rtl/clf_pkg.sv,$(sort $(ECO_TOP_RTL) \
	$(addprefix $(ECO_SOURCE)/,$(FITTER_RTL)))))
ECO_CHECK_SETTINGS = CHECKS=$(ECO_CHECKS) CHECK_TOP_VIEWS=$(ECO_VIEWS) CHECK_TOP_DEF=$(ECO)/final.def \
	CHECK_TOP_DB=$(ECO_RESULTS)/6_final.odb CURRENT_TOP_RUN=$(SIGNOFF_FULL)/clf_top_eco \
	SIM_DIR=$(BUILD_DIR)/sim_eco SIM_TOP_SOURCE=$(ECO_VIEWS)/clf_top.v SIM_RTL="$(ECO_SIM_RTL)"
ECO_CHECK_STEPS := flat-timing trunk-check current-check outline-check scan-sim xprop-sim xprop-sim-netlist
.PHONY: $(addprefix eco-,$(ECO_CHECK_STEPS)) signoff-clf_top_eco

$(addprefix eco-,$(ECO_CHECK_STEPS)): eco-views
	$(MAKE) --no-print-directory $(ECO_CHECK_SETTINGS) $(patsubst eco-%,%,$@)

signoff-clf_top_eco:
	signoff run signoff/clf_top_eco.toml -D build=$(BUILD) -D fitter_report=$(SIGNOFF_FULL)/clf_fitter/report.json \
		-j $(THREADS) $(signoff_only) $(signoff_release) --out $(SIGNOFF_FULL)/clf_top_eco

# RELEASED LAYOUTS
# make signoff rebuilds the release 1.1 layouts unchanged before the ECO: their
# final DEFs must equal the release's, whose sums are kept in eco/.
RELEASED_DEFS := eco/release_1_1_defs.sha256
.PHONY: released-defs released-defs-test

released-defs:
	@cd $(BUILD_DIR)/.. && sed 's|  build/|  $(notdir $(BUILD_DIR))/|' $(PROJECT)/$(RELEASED_DEFS) | sha256sum --check --strict

# The check must fail on a DEF that differs in one line.
released-defs-test:
	@mkdir -p $(CHECK_TEST)/released/clf_top
	@sed '0,/^DESIGN /s/^DESIGN .*/DESIGN clf_top_changed ;/' $(TOP)/final.def > $(CHECK_TEST)/released/clf_top/final.def
	@$(call expect_fail,sed 's|  build/clf_top/final.def|  $(CHECK_TEST)/released/clf_top/final.def|; s|  build/clf_fitter/final.def|  $(FITTER)/final.def|' \
		$(RELEASED_DEFS) | sha256sum --check --strict,released_defs,FAILED)

# SLACK AT THE ECO'S ENDPOINTS
# Every register input that the new cells reach, at each corner, on the ECO's
# database and on the released one.
eco_endpoints = CORNER=$(2) DATABASE=$(3) SPEF_OUT=$(ECO)/endpoints/$(1)_$(2).spef REPORT=$(ECO)/endpoints/$(1)_$(2).tsv \
	ENDPOINTS=$(ECO)/endpoints/endpoints.txt $(4) PROJECT=$(PROJECT) BUILD=$(BUILD_DIR) CLF_MODE=func \
	CORNER_LIB_FILES="$(call top_libraries,$(2))" $(call pnr_run,$(PROJECT)/flow/eco_endpoints.tcl) > $(ECO)/endpoints/$(1)_$(2).log 2>&1 || \
	{ tail -20 $(ECO)/endpoints/$(1)_$(2).log; exit 1; }; grep '^eco endpoints' $(ECO)/endpoints/$(1)_$(2).log

$(ECO)/endpoints/eco_fast.tsv: $(ECO)/final.def flow/eco_endpoints.tcl
	@mkdir -p $(@D)
	@$(call eco_endpoints,eco,slow,$(ECO_RESULTS)/6_final.odb,CHANGES=$(ECO)/changes.tsv)
	@$(foreach corner,$(filter-out slow,$(CORNERS)),$(call eco_endpoints,eco,$(corner),$(ECO_RESULTS)/6_final.odb,)$(newline))
	@$(foreach corner,$(CORNERS),$(call eco_endpoints,release,$(corner),$(TOP_RESULTS)/6_final.odb,)$(newline))

eco-endpoints: $(ECO)/endpoints/eco_fast.tsv
.PHONY: eco-endpoints
