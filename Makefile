PROJECT := $(abspath .)
BUILD ?= build
BUILD_DIR := $(abspath $(BUILD))
THREADS ?= 8
PYTHON ?= python3
include tools/tools.mk

# A recipe that fails leaves no target behind, so the next make redoes it.
.DELETE_ON_ERROR:

.PHONY: all synth floorplan place views check-floorplan test-check-floorplan early pictures FORCE
all: kit place

# KIT
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM_VIEWS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM_512 := RM_IHPSG13_2P_512x32_c2_bm_bist
SRAM_256 := RM_IHPSG13_2P_256x32_c2_bm_bist
CELLS_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
CELLS_TYP := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELLS_FAST := $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
CORNERS := slow typ fast
SRAM_CORNER_slow := slow_1p08V_125C
SRAM_CORNER_typ := typ_1p20V_25C
SRAM_CORNER_fast := fast_1p32V_m55C
CORNER_RULES := $(BUILD_DIR)/kit/rcx_slow.rules $(BUILD_DIR)/kit/rcx_fast.rules

# RTL
SHARED_RTL := rtl/clf_pkg.sv rtl/clock_gate.sv rtl/sync_2ff.sv rtl/reset_sync.sv rtl/sram_2p_256x32.sv rtl/sram_2p_512x32.sv
FITTER_UNITS := clf_fitter link_rx cluster_buffer fit_fetch mac_array mac_column solver fit_ctrl result_tx
FITTER_OWN_RTL := $(sort $(foreach unit,$(FITTER_UNITS),$(wildcard rtl/$(unit)*.sv)))
FITTER_RTL ?= $(SHARED_RTL) $(FITTER_OWN_RTL)
TOP_RTL ?= $(SHARED_RTL) $(filter-out $(SHARED_RTL) $(FITTER_OWN_RTL),$(wildcard rtl/*.sv)) rtl/clf_fitter.sv

# CONTENT STAMPS
# stamp FILE,INPUTS,WORDS rewrites FILE only when the inputs' content or the words
# change, so a stage runs again on a changed input and never on a touched one.
stamp = @mkdir -p $(dir $(1)) && sha256sum $(2) > $(1).new && echo '$(3)' >> $(1).new && \
	if cmp -s $(1).new $(1); then rm $(1).new; else mv $(1).new $(1); fi

# STOCK FLOW
flow_run = MAKEFLAGS= $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PROJECT)/flow/$(1)/config.mk FLOW_DIR=$(PROJECT)/flow PROJECT=$(PROJECT) \
	BUILD=$(BUILD_DIR) LEVEL_DIR=$(BUILD_DIR)/$(1) WORK_HOME=$(BUILD_DIR)/$(1)/flow \
	NUM_CORES=$(THREADS) $(FLOW_TOOLS) $(2) > $(BUILD_DIR)/$(1)/$(3).log 2>&1 || \
	{ tail -30 $(BUILD_DIR)/$(1)/$(3).log; exit 1; }
results = $(BUILD_DIR)/$(1)/flow/results/ihp-sg13g2/$(1)/base

# report_run LEVEL,STAGE,DATABASE,CORNER,LIBRARIES
report_run = LEVEL_DIR=$(BUILD_DIR)/$(1) DESIGN_NAME=$(1) PROJECT=$(PROJECT) BUILD=$(BUILD_DIR) CLF_MODE=any STAGE=$(2) DATABASE=$(3) CORNER=$(4) \
	CORNER_LIB_FILES="$(5)" $(call pnr_run,$(PROJECT)/flow/report.tcl) > $(BUILD_DIR)/$(1)/$(2)_$(4)_report.log 2>&1 || \
	{ tail -30 $(BUILD_DIR)/$(1)/$(2)_$(4)_report.log; exit 1; }

FLOORPLAN_HOOKS := flow/settings.mk flow/pins.tcl flow/keepouts.tcl flow/macros.tcl flow/rows.tcl \
	flow/tracks.tcl flow/fastroute.tcl flow/scan_swap.tcl flow/report.tcl
PLACE_HOOKS := flow/settings.mk flow/scan_stitch.tcl flow/place_repair.tcl flow/report.tcl
CTS_HOOKS := flow/settings.mk flow/gate_copies.tcl flow/clock_nets.tcl flow/clock_tree.tcl flow/port_buffers.tcl flow/report.tcl flow/parasitics.tcl
ROUTE_HOOKS := flow/settings.mk flow/clock_nets.tcl flow/global_route.tcl flow/antennas.tcl flow/trunk_route.tcl flow/report.tcl $(TOOL_ROUTE_HOOKS)

upper = $(shell echo $(1) | tr a-z A-Z)
define newline


endef

# The trunk ECO runs outside the stock flow and takes its settings from it.
setting = $(shell sed -n 's/^export $(1) = //p' flow/settings.mk)
ECO_SETTINGS = MIN_ROUTING_LAYER=$(call setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call setting,MAX_ROUTING_LAYER) \
	FILL_CELLS="$(call setting,FILL_CELLS)"

# ROUTED STAGES
# routed_stages LEVEL,PREFIX,LIBRARIES: clock tree with repair, routing, and the
# finished layout with its GDS. Each stage reports at the slow and fast corners
# and leaves its database in the results and a DEF in the level's folder.
define routed_stages
$$($(2))/cts.inputs: $$($(2))/placed.def FORCE
	$$(call stamp,$$@,$$($(2))/placed.def $$(CTS_HOOKS) flow/$(1)/config.mk constraints/$(1).sdc)

$$($(2))/cts.def: $$($(2))/cts.inputs
	$$(call flow_run,$(1),do-cts,cts)
	$$(call report_run,$(1),cts,$$($(2)_RESULTS)/4_cts.odb,slow,$$(call $(3),slow))
	$$(call report_run,$(1),cts,$$($(2)_RESULTS)/4_cts.odb,fast,$$(call $(3),fast))

$$($(2))/route.inputs: $$($(2))/cts.def $$(BUILD_DIR)/kit/long_life.json $$(CORNER_RULES) FORCE
	$$(call stamp,$$@,$$($(2))/cts.def $$(BUILD_DIR)/kit/long_life.tcl $$(CORNER_RULES) $$(ROUTE_HOOKS) flow/$(1)/config.mk)

$$($(2))/routed.def: $$($(2))/route.inputs
	$$(call flow_run,$(1),do-route,route)
	$$(call report_run,$(1),routed,$$($(2)_RESULTS)/5_route.odb,slow,$$(call $(3),slow))
	$$(call report_run,$(1),routed,$$($(2)_RESULTS)/5_route.odb,fast,$$(call $(3),fast))

# Trunk ECO on the routed database, the last routing step.
$$($(2))/trunk_eco.inputs: $$($(2))/routed.def FORCE
	$$(call stamp,$$@,$$($(2))/routed.def flow/trunk_eco.tcl flow/route_drc.tcl flow/settings.mk flow/$(1)/config.mk)

# The router's DRC report of the database that the level keeps, which the
# route checks read.
$$($(2))/trunk_eco.def: $$($(2))/trunk_eco.inputs
	DATABASE=$$($(2)_RESULTS)/5_route.odb ECO_DATABASE=$$($(2)_RESULTS)/5_4_trunk_eco.odb ECO_DEF=$$@ \
		REPORTS_DIR=$$(BUILD_DIR)/$(1) BUILD=$$(BUILD_DIR) $$(ECO_SETTINGS) \
		$$(call pnr_run,$$(PROJECT)/flow/trunk_eco.tcl) > $$($(2))/trunk_eco.log 2>&1 || \
		{ tail -30 $$($(2))/trunk_eco.log; rm -f $$@; exit 1; }
	rm -f $$($(2))/final_route_drc.rpt
	DATABASE=$$($(2)_RESULTS)/5_4_trunk_eco.odb ROUTE_DRC=$$($(2))/final_route_drc.rpt \
		$$(call pnr_run,$$(PROJECT)/flow/route_drc.tcl) > $$($(2))/final_route_drc.log 2>&1 || \
		{ tail -30 $$($(2))/final_route_drc.log; rm -f $$@; exit 1; }
	$$(call report_run,$(1),trunk_eco,$$($(2)_RESULTS)/5_4_trunk_eco.odb,slow,$$(call $(3),slow))
	$$(call report_run,$(1),trunk_eco,$$($(2)_RESULTS)/5_4_trunk_eco.odb,fast,$$(call $(3),fast))

# The platform's finish step copies the routed database when it adds no metal
# fill; the ECO's database takes that copy's place.
$$($(2))/final.inputs: $$($(2))/trunk_eco.def FORCE
	$$(call stamp,$$@,$$($(2))/trunk_eco.def flow/$(1)/config.mk)

$$($(2))/final.def: $$($(2))/final.inputs
	cp $$($(2)_RESULTS)/5_4_trunk_eco.odb $$($(2)_RESULTS)/6_1_fill.odb
	$$(call flow_run,$(1),do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,final)
	cp $$($(2)_RESULTS)/6_final.gds $$($(2))/final.gds
	$$(call report_run,$(1),final,$$($(2)_RESULTS)/6_final.odb,slow,$$(call $(3),slow))
	$$(call report_run,$(1),final,$$($(2)_RESULTS)/6_final.odb,fast,$$(call $(3),fast))
endef

# handoff LEVEL,RESULTS,VIEWS: layout, netlist, parasitics and constraints as handed over
handoff = mkdir -p $(3) && cp $(2)/6_final.gds $(3)/$(1).gds && cp $(2)/6_final.v $(3)/$(1).v && \
	cp $(BUILD_DIR)/$(1)/final_slow.spef $(3)/$(1)_slow.spef && cp $(BUILD_DIR)/$(1)/final_fast.spef $(3)/$(1)_fast.spef && \
	cp constraints/$(1).sdc $(3)/$(1).sdc

# PARTITION
FITTER := $(BUILD_DIR)/clf_fitter
FITTER_RESULTS := $(call results,clf_fitter)
FITTER_SLOW := $(CELLS_SLOW) $(SRAM_VIEWS)/lib/$(SRAM_512)_slow_1p08V_125C.lib
fitter_libraries = $(CELLS_$(call upper,$(1))) $(SRAM_VIEWS)/lib/$(SRAM_512)_$(SRAM_CORNER_$(1)).lib

$(FITTER)/synth.inputs: FORCE
	$(call stamp,$@,$(FITTER_RTL) constraints/clf_fitter.sdc tools/synth.tcl,$(FITTER_RTL) $(CLOCK_GATING))

$(FITTER)/synth.v: $(FITTER)/synth.inputs
	$(call synth_run,clf_fitter,$@,$(PROJECT)/constraints/clf_fitter.sdc,,$(abspath $(FITTER_RTL))) \
		> $(FITTER)/synth.log 2>&1 || { tail -30 $(FITTER)/synth.log; exit 1; }

$(FITTER)/plan.inputs: $(FITTER)/synth.v FORCE
	$(call stamp,$@,$(FITTER)/synth_cells.txt $(FITTER)/synth.v flow/plan.py)

$(FITTER)/plan.json: $(FITTER)/plan.inputs
	$(PYTHON) flow/plan.py clf_fitter --cells $(FITTER)/synth_cells.txt --netlist $(FITTER)/synth.v --liberty $(CELLS_SLOW) \
		--sram512-lef $(SRAM_VIEWS)/lef/$(SRAM_512).lef --out $(FITTER)/plan > $(FITTER)/plan.log

$(FITTER)/floorplan.inputs: $(FITTER)/plan.json FORCE
	$(call stamp,$@,$(FITTER)/synth.v $(FITTER)/plan.tcl $(FLOORPLAN_HOOKS) flow/clf_fitter/config.mk flow/pdn_partition.tcl constraints/clf_fitter.sdc)

$(FITTER)/floorplan.def: $(FITTER)/floorplan.inputs
	@mkdir -p $(FITTER_RESULTS)
	cp $(FITTER)/synth.v $(FITTER_RESULTS)/1_2_yosys.v
	cp constraints/clf_fitter.sdc $(FITTER_RESULTS)/1_2_yosys.sdc
	$(call flow_run,clf_fitter,do-1_synth do-floorplan,floorplan)
	$(call report_run,clf_fitter,floorplan,$(FITTER_RESULTS)/2_floorplan.odb,slow,$(FITTER_SLOW))

$(FITTER)/place.inputs: $(FITTER)/floorplan.def FORCE
	$(call stamp,$@,$(FITTER)/floorplan.def $(PLACE_HOOKS) flow/clf_fitter/config.mk)

$(FITTER)/placed.def: $(FITTER)/place.inputs
	$(call flow_run,clf_fitter,do-place,place)
	$(call report_run,clf_fitter,placed,$(FITTER_RESULTS)/3_place.odb,slow,$(FITTER_SLOW))

$(eval $(call routed_stages,clf_fitter,FITTER,fitter_libraries))

# Each corner's timing view is written in a session of its own, because with
# several corners loaded the fast view takes the slow corner's delays.
$(FITTER)/views.inputs: $(FITTER)/final.def FORCE
	$(call stamp,$@,$(FITTER)/final.def $(FITTER_RESULTS)/6_final.gds flow/views.tcl flow/parasitics.tcl constraints/clf_fitter.sdc)

$(FITTER)/views/clf_fitter.lef: $(FITTER)/views.inputs
	@mkdir -p $(FITTER)/views
	$(foreach corner,$(CORNERS),CORNER=$(corner) DATABASE=$(FITTER_RESULTS)/6_final.odb BUILD=$(BUILD_DIR) \
		DESIGN_NAME=clf_fitter PROJECT=$(PROJECT) VIEWS_DIR=$(FITTER)/views CORNER_LIB_FILES="$(call fitter_libraries,$(corner))" \
		$(call pnr_run,$(PROJECT)/flow/views.tcl) > $(FITTER)/views_$(corner).log 2>&1 || \
		{ tail -30 $(FITTER)/views_$(corner).log; exit 1; }$(newline))
	$(call handoff,clf_fitter,$(FITTER_RESULTS),$(FITTER)/views)

# TOP
TOP := $(BUILD_DIR)/clf_top
TOP_RESULTS := $(call results,clf_top)
TOP_SLOW := $(CELLS_SLOW) $(SRAM_VIEWS)/lib/$(SRAM_256)_slow_1p08V_125C.lib $(FITTER)/views/clf_fitter_slow.lib
top_libraries = $(CELLS_$(call upper,$(1))) $(SRAM_VIEWS)/lib/$(SRAM_256)_$(SRAM_CORNER_$(1)).lib $(FITTER)/views/clf_fitter_$(1).lib

$(TOP)/synth.inputs: FORCE
	$(call stamp,$@,$(TOP_RTL) constraints/clf_top.sdc tools/synth.tcl,$(TOP_RTL) $(CLOCK_GATING))

$(TOP)/synth.v: $(TOP)/synth.inputs
	$(call synth_run,clf_top,$@,$(PROJECT)/constraints/clf_top.sdc,clf_fitter,$(abspath $(TOP_RTL))) \
		> $(TOP)/synth.log 2>&1 || { tail -30 $(TOP)/synth.log; exit 1; }

$(TOP)/plan.inputs: $(TOP)/synth.v $(FITTER)/views/clf_fitter.lef FORCE
	$(call stamp,$@,$(TOP)/synth_cells.txt $(TOP)/synth.v $(FITTER)/views/clf_fitter.lef flow/plan.py)

$(TOP)/plan.json: $(TOP)/plan.inputs
	$(PYTHON) flow/plan.py clf_top --cells $(TOP)/synth_cells.txt --netlist $(TOP)/synth.v --liberty $(CELLS_SLOW) --fitter-lef $(FITTER)/views/clf_fitter.lef \
		--sram256-lef $(SRAM_VIEWS)/lef/$(SRAM_256).lef --out $(TOP)/plan > $(TOP)/plan.log

$(TOP)/floorplan.inputs: $(TOP)/plan.json FORCE
	$(call stamp,$@,$(TOP)/synth.v $(TOP)/plan.tcl $(FITTER)/views/clf_fitter.lef $(FITTER)/views/clf_fitter_slow.lib \
		$(FLOORPLAN_HOOKS) flow/clf_top/config.mk flow/pdn_top.tcl constraints/clf_top.sdc)

$(TOP)/floorplan.def: $(TOP)/floorplan.inputs
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth.v $(TOP_RESULTS)/1_2_yosys.v
	cp constraints/clf_top.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	$(call flow_run,clf_top,do-1_synth do-floorplan,floorplan)
	$(call report_run,clf_top,floorplan,$(TOP_RESULTS)/2_floorplan.odb,slow,$(TOP_SLOW))

$(TOP)/place.inputs: $(TOP)/floorplan.def FORCE
	$(call stamp,$@,$(TOP)/floorplan.def $(PLACE_HOOKS) flow/clf_top/config.mk)

$(TOP)/placed.def: $(TOP)/place.inputs
	$(call flow_run,clf_top,do-place,place)
	$(call report_run,clf_top,placed,$(TOP_RESULTS)/3_place.odb,slow,$(TOP_SLOW))

$(eval $(call routed_stages,clf_top,TOP,top_libraries))

$(TOP)/views/clf_top.gds: $(TOP)/final.def
	$(call handoff,clf_top,$(TOP_RESULTS),$(TOP)/views)

# STAGES
clf_fitter-synth: $(FITTER)/synth.v
clf_fitter-floorplan: $(FITTER)/floorplan.def
clf_fitter-place: $(FITTER)/placed.def
clf_fitter-cts: $(FITTER)/cts.def
clf_fitter-route: $(FITTER)/routed.def
clf_fitter-trunk-eco: $(FITTER)/trunk_eco.def
clf_fitter-gds: $(FITTER)/final.def
clf_fitter-views: $(FITTER)/views/clf_fitter.lef
clf_top-synth: $(TOP)/synth.v
clf_top-floorplan: $(TOP)/floorplan.def
clf_top-place: $(TOP)/placed.def
clf_top-cts: $(TOP)/cts.def
clf_top-route: $(TOP)/routed.def
clf_top-trunk-eco: $(TOP)/trunk_eco.def
clf_top-gds: $(TOP)/final.def
clf_top-views: $(TOP)/views/clf_top.gds
.PHONY: clf_fitter-synth clf_fitter-floorplan clf_fitter-place clf_fitter-cts clf_fitter-route clf_fitter-trunk-eco clf_fitter-gds \
	clf_fitter-views clf_top-synth clf_top-floorplan clf_top-place clf_top-cts clf_top-route clf_top-trunk-eco clf_top-gds clf_top-views

synth: clf_fitter-synth clf_top-synth
floorplan: clf_fitter-floorplan clf_top-floorplan
place: clf_fitter-place clf_fitter-views clf_top-place
route: clf_fitter-route clf_top-route
trunk-eco: clf_fitter-trunk-eco clf_top-trunk-eco
gds: clf_fitter-gds clf_top-gds
views: clf_fitter-views clf_top-views
.PHONY: route trunk-eco gds

# FLOORPLAN AND SCAN CHECK
STDCELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
FITTER_CHECK := clf_fitter --floorplan $(FITTER)/floorplan.def --placed $(FITTER)/placed.def --plan $(FITTER)/plan.json \
	--settings flow/settings.mk --lef $(STDCELL_LEF) $(SRAM_VIEWS)/lef/$(SRAM_512).lef
TOP_CHECK := clf_top --floorplan $(TOP)/floorplan.def --placed $(TOP)/placed.def --plan $(TOP)/plan.json \
	--settings flow/settings.mk --lef $(STDCELL_LEF) $(SRAM_VIEWS)/lef/$(SRAM_256).lef $(FITTER)/views/clf_fitter.lef

check-floorplan:
	$(PYTHON) scripts/check_floorplan.py $(FITTER_CHECK)
	$(PYTHON) scripts/check_floorplan.py $(TOP_CHECK)

# The check must fail on each deliberately bad layout or setting.
test-check-floorplan:
	$(PYTHON) scripts/test_check_floorplan.py $(FITTER)/check_test -- $(FITTER_CHECK)
	$(PYTHON) scripts/test_check_floorplan.py $(TOP)/check_test -- $(TOP_CHECK)

# SIGN-OFF CHECKS BEFORE ROUTING
early:
	signoff run signoff/clf_fitter.toml --early $(FITTER)/placed.def
	signoff run signoff/clf_top.toml --early $(TOP)/placed.def

# PICTURES
PICTURE_RUN = QT_QPA_PLATFORM=offscreen LAYOUT=$(1) PICTURE=$(2) MACRO_LEFS="$(3)" PICTURE_WIDTH=$(or $(4),360) openroad -exit -no_init flow/picture.tcl

pictures:
	$(call PICTURE_RUN,$(FITTER)/placed.def,runs/clf_fitter_placed.png,$(SRAM_VIEWS)/lef/$(SRAM_512).lef)
	$(call PICTURE_RUN,$(TOP)/placed.def,runs/clf_top_placed.png,$(SRAM_VIEWS)/lef/$(SRAM_256).lef $(FITTER)/views/clf_fitter.lef)
	$(call PICTURE_RUN,$(FITTER)/final.def,runs/clf_fitter_routed.png,$(SRAM_VIEWS)/lef/$(SRAM_512).lef,300)
	$(call PICTURE_RUN,$(TOP)/final.def,runs/clf_top_routed.png,$(SRAM_VIEWS)/lef/$(SRAM_256).lef $(FITTER)/views/clf_fitter.lef)

# Global-route overflow around region T, drawn on the layout after the clock tree.
TOP_REPORTS := $(BUILD_DIR)/clf_top/flow/reports/ihp-sg13g2/clf_top/base
congestion-picture:
	QT_QPA_PLATFORM=offscreen LAYOUT=$(TOP)/cts.def MACRO_LEFS="$(SRAM_VIEWS)/lef/$(SRAM_256).lef $(FITTER)/views/clf_fitter.lef" \
		CONGESTION=$(wildcard $(TOP_REPORTS)/congestion.rpt) PICTURE_AREA="1450 1800 2400 3243" PICTURE=runs/clf_top_congestion.png \
		openroad -gui -exit -no_init flow/congestion_picture.tcl
.PHONY: congestion-picture

# MODELS
-include model/murphi.mk
-include model/model.mk

# LONG-LIFE SETTINGS
# Read from the installed kit at build time; the flow and the own checks take them from here.
KIT_DIR := $(BUILD_DIR)/kit
KIT_TECH_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
KIT_CELLS_SLOW := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

$(KIT_DIR)/long_life.inputs: FORCE
	$(call stamp,$@,$(KIT_TECH_LEF) $(KIT_CELLS_SLOW) scripts/kit_limits.py)

$(KIT_DIR)/long_life.json: $(KIT_DIR)/long_life.inputs
	$(PYTHON) scripts/kit_limits.py --tech-lef $(KIT_TECH_LEF) --liberty $(KIT_CELLS_SLOW) --out $(KIT_DIR)/long_life > $(KIT_DIR)/long_life.log

# Extraction rules for the routed repair at the slow and fast corners.
KIT_RULES := $(PLATFORM_DIR)/rcx_patterns.rules
CAPACITANCE_slow := 1.12
CAPACITANCE_fast := 0.88

$(KIT_DIR)/rules.inputs: FORCE
	$(call stamp,$@,$(KIT_RULES) scripts/corner_rules.py)

$(KIT_DIR)/rcx_%.rules: $(KIT_DIR)/rules.inputs
	$(PYTHON) scripts/corner_rules.py $(KIT_RULES) --factor $(CAPACITANCE_$*) --out $@

kit: $(KIT_DIR)/long_life.json $(CORNER_RULES)
.PHONY: kit

# OWN CHECKS AND SIMULATION CHECKS
include checks.mk
include handoff.mk
-include sim.mk

# CONTINUOUS INTEGRATION
include ci.mk
