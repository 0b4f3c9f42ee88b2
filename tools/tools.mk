# SYNTHESIS, PLACE AND ROUTE, SIMULATION, EQUIVALENCE
SYNTH_TOOL := gatesyn
PNR_TOOL := $(shell command -v laypnr)
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

CLOCK_GATING ?= auto

# synth_run TOP NETLIST SDC BLACKBOXES SOURCES
synth_run = THREADS=$(THREADS) CLOCK_GATING=$(CLOCK_GATING) $(SYNTH_TOOL) --run-record $(dir $(2))synth_record.json $(PROJECT)/tools/synth.tcl $(1) $(2) $(3) "$(4)" $(5)

# pnr_run SCRIPT, with its words in the environment
pnr_run = $(PNR_TOOL) -exit -no_init -threads $(THREADS) $(1)

# The stock flow takes the router as its OpenROAD, and the router's own repair
# on extracted wires after detailed routing.
TOOL_ROUTE_HOOKS := tools/trunk_first.tcl tools/routed_repair.tcl
FLOW_TOOLS := OPENROAD_EXE=$(PNR_TOOL) PRE_DETAIL_ROUTE_TCL=$(PROJECT)/tools/trunk_first.tcl \
	POST_DETAIL_ROUTE_TCL=$(PROJECT)/tools/routed_repair.tcl

# The ECO's netlist changes come from the router's own netlist update.
ECO_CHANGES_SCRIPT := $(PROJECT)/tools/eco_changes.tcl
