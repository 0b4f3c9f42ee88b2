# PLATFORM
export PLATFORM = ihp-sg13g2
export LOAD_ADDITIONAL_FILES = 0
export KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export SRAM_VIEWS = $(KIT)/sg13g2_sram
export CORNERS = slow fast
export NUM_CORES ?= 8
export LEVEL_DIR PROJECT FLOW_DIR BUILD

# FLOORPLAN
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/keepouts.tcl
export POST_TAPCELL_TCL = $(FLOW_DIR)/scan_swap.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export MACRO_PLACE_HALO = 10 10
export TIE_SEPARATION = 20

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_repair.tcl
export PLACE_DENSITY = 0.66
export GPL_ROUTABILITY_DRIVEN = 1
export GPL_TIMING_DRIVEN = 1
export SKIP_REPORT_METRICS = 1
export HOLD_SLACK_MARGIN = 0.1

# ROUTING LAYERS
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
