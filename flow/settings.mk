# PLATFORM
export PLATFORM = ihp-sg13g2
export LOAD_ADDITIONAL_FILES = 0
export KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
export SRAM_VIEWS = $(KIT)/sg13g2_sram
export CORNERS = slow fast
export NUM_CORES ?= 8
export LEVEL_DIR PROJECT FLOW_DIR BUILD
# Both modes' paths are repaired together; see the constraints' test controls.
export CLF_MODE = any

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
# The stock flow drops HOLD_SLACK_MARGIN ahead of routing; the routed repair reads this copy.
export ROUTED_HOLD_MARGIN = $(HOLD_SLACK_MARGIN)

# CLOCK TREE
# IHP's fanout limit of 8 binds the tree too. A skew limit of 0 asks for no
# skew on purpose, and keeps later timing repair from moving sinks; with a
# limit of 0.3 ns the repair clocked the SRAMs 0.7 ns ahead of the flops. The
# tree gets no rule of its own here, because the trunk rule is put on before
# global routing.
export CTS_ARGS = -sink_clustering_size 8 -max_skew 0 -apply_ndr none -repair_clock_nets
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl

# FILL
# Decap cells break M1.b next to routed Metal1.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# ROUTING LAYERS
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
