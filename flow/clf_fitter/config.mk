export DESIGN_NAME = clf_fitter
export DESIGN_NICKNAME = clf_fitter
include $(FLOW_DIR)/settings.mk

export SYNTH_NETLIST_FILES = $(LEVEL_DIR)/synth.v
export SDC_FILE = $(PROJECT)/constraints/clf_fitter.sdc
export PLAN = $(LEVEL_DIR)/plan.json
include $(LEVEL_DIR)/plan.mk

# MACROS
export ADDITIONAL_LEFS = $(SRAM_VIEWS)/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_fast_1p32V_m55C.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_VIEWS)/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_typ_1p20V_25C.lib
export ADDITIONAL_GDS = $(SRAM_VIEWS)/gds/RM_IHPSG13_2P_512x32_c2_bm_bist.gds
export CLUSTER_SRAM = *cluster*

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn_partition.tcl

# CLOCK TRUNK
# Reroute trunk nets that the detailed router took onto Metal2 or Metal3.
export TRUNK_REROUTE = 1

# SCAN
export SCAN_CHAINS = {clk 8 0}
