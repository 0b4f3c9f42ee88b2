# TRUNK ON METAL4 AND METAL5
# Global routing keeps the trunk on Metal4 and Metal5, but the detailed router
# takes short hops between a buffer and its next level on Metal2 and Metal3,
# off its guides. Each trunk net with such a hop is routed again with Metal4 as
# the lowest layer, which leaves only the via stacks down to its pins; a second
# pass with every layer then settles the spacing faults that this leaves among
# the other nets. The second pass can move a trunk net down again, so the round
# repeats a few times.
#
# Only a level that sets TRUNK_REROUTE = 1 runs it. At the top the routed
# repair that follows moved trunk runs down again, so the top leaves its trunk
# to the trunk ECO after the repair (flow/trunk_eco.tcl).
if {![info exists ::env(TRUNK_REROUTE)] || $::env(TRUNK_REROUTE) ne "1"} {
  puts "trunk reroute: not asked for at this level"
  return
}
set block [ord::get_db_block]
set trunk {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend trunk $net
  }
}

# A run on Metal2 or Metal3 longer than a pin's access stub.
proc low_trunk_nets {nets} {
  set micron [[ord::get_db_tech] getDbUnitsPerMicron]
  set low {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal2 Metal3}} continue
      set run [expr {max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) / double($micron)}]
      if {$run > 2.0} {
        lappend low $net
        break
      }
    }
  }
  return $low
}

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -verbose 1]
for {set round 0} {$round < 4} {incr round} {
  set low [low_trunk_nets $trunk]
  puts "trunk nets with runs below Metal4, round $round: [llength $low] of [llength $trunk]"
  if {[llength $low] == 0} break

  global_route -start_incremental
  foreach net $low {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental

  # The lowest layer stays set in the router, so the second pass names its own.
  detailed_route -bottom_routing_layer Metal4 -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter 1 -verbose 1
  detailed_route {*}$route_args
}

# Longer trunk wires can break an antenna rule at a buffer's input.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_route {*}$route_args
}
