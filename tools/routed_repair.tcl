# TRUNK
# The trunk goes back onto Metal4 and Metal5 first, so that the repair below
# sees the final clock wires.
source $::env(FLOW_DIR)/trunk_route.tcl

# REPAIR ON EXTRACTED WIRES
# The repair after the tree works on placement estimates, and the routed
# partition came back at 0.05 ns of hold against the 0.1 ns margin, so hold is
# repaired again on extracted wires at both corners with the same margin.
# A level may keep part of each slew limit in hand (ROUTED_SLEW_MARGIN, in per
# cent) in the repairs of limits that the extraction finds broken.
set slew_margin 0
if {[info exists ::env(ROUTED_SLEW_MARGIN)]} {
  set slew_margin $::env(ROUTED_SLEW_MARGIN)
}
set design_args [list -slew_margin $slew_margin]
# A level that routes its trunk first keeps it first here too (trunk_first.tcl).
set route_args {}
if {[info exists ::trunk_first_nets] && [llength $::trunk_first_nets]} {
  set route_args [list -route_args [list -first_nets $::trunk_first_nets]]
}

# One extraction serves both corners in a repair, and the nominal rules read
# the slow corner's capacitance 12% low and the fast one's 12% high. A level
# with ROUTED_CORNER_RULES = 1 therefore repairs setup and limits on the slow
# corner's rules, hold on the fast corner's, and setup and limits once more,
# with the technology LEF's via resistances in place of the flow's.
if {[info exists ::env(ROUTED_CORNER_RULES)] && $::env(ROUTED_CORNER_RULES) eq "1"} {
  source $::env(BUILD)/kit/long_life.tcl
  set tech [ord::get_db_tech]
  foreach {layer ohms} $::cut_resistances {
    [$tech findLayer $layer] setResistance $ohms
  }
  foreach {rules hold} {slow 0 fast 1 slow 0} {
    puts "routed repair on the $rules corner's extraction rules"
    set options [list -extract_args [list -ext_model_file $::env(BUILD)/kit/rcx_$rules.rules] -design_args $design_args {*}$route_args]
    if {$hold} {
      repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) {*}$options
    } else {
      repair_routed_timing -skip_hold {*}$options
    }
  }
} else {
  repair_routed_timing -hold_margin $::env(ROUTED_HOLD_MARGIN) \
    -extract_args [list -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules] \
    -design_args $design_args {*}$route_args
}
