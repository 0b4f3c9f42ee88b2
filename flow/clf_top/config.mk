export DESIGN_NAME = clf_top
export DESIGN_NICKNAME = clf_top
include $(FLOW_DIR)/settings.mk

export SYNTH_NETLIST_FILES = $(LEVEL_DIR)/synth.v
export SDC_FILE = $(PROJECT)/constraints/clf_top.sdc
export PLAN = $(LEVEL_DIR)/plan.json
include $(LEVEL_DIR)/plan.mk

# MACROS
FITTER_VIEWS = $(BUILD)/clf_fitter/views
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $(FITTER_VIEWS)/clf_fitter.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib $(FITTER_VIEWS)/clf_fitter_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib $(FITTER_VIEWS)/clf_fitter_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib $(FITTER_VIEWS)/clf_fitter_typ.lib
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/RM_IHPSG13_2P_256x32_c2_bm_bist.gds $(FITTER_VIEWS)/clf_fitter.gds
export STRIPE_SRAM = *stripe*
export PIXEL_REGISTERS = pix_*_q*
export LABEL_SRAM = *label*

# CLOCK TREE
# A clock gate's registers are split into groups at most this many um across,
# each with its own copy of the gate (flow/gate_copies.tcl).
export PRE_CTS_TCL = $(FLOW_DIR)/gate_copies.tcl
export CLOCK_GATE_SPAN = 200
# Registers behind a stripe-buffer SRAM get their own leaf buffer, and trunk
# cells stand 1 um clear of the supply via columns (flow/clock_tree.tcl).
export CLOCK_DETOUR_SPLIT = 1
export TRUNK_PIN_CLEARANCE = 1.0

# DETAILED ROUTE
# The trunk is routed first and kept on its layers (see tools/).
export TRUNK_FIRST = 1

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn_top.tcl

# SCAN
# Chains 0 to 22 on clk, chain 23 on pclk; the partitions' chains follow from 24.
export SCAN_CHAINS = {clk 23 0} {pclk 1 23}

# ROUTED REPAIR
# The flow's repair on nominal extraction rules read the slow corner's data
# slews up to 0.14 ns under sign-off's (limit 1.0 ns) and the fast corner's
# hold 0.12 ns over it, so the top repairs on each corner's own rules and keeps
# a tenth of each slew limit in hand.
export ROUTED_CORNER_RULES = 1
export ROUTED_SLEW_MARGIN = 10
