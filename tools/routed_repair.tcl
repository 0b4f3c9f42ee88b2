# TRUNK
# The trunk goes back onto Metal4 and Metal5 first, so that the repair below
# sees the final clock wires.
source $::env(FLOW_DIR)/trunk_route.tcl

# REPAIR ON EXTRACTED WIRES
# The repair after the tree works on placement estimates, and the routed
# partition came back at 0.05 ns of hold against the 0.1 ns margin, so hold is
# repaired again on extracted wires at both corners with the same margin.
repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) \
  -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules]
