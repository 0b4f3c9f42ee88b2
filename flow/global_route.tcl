source $::env(BUILD)/kit/long_life.tcl

# CAPACITY
# Global routing counts every track. Placement ran with the floorplan's
# adjustments, and at 0.3, 0.2 and 0.05 here the top still left 470 tracks over
# the adjusted capacity, although every such edge had free tracks.
set_global_routing_layer_adjustment Metal2-Metal5 0

# PARTITION INPUTS
# A partition's view carries the antenna area of its own input wires, which the
# router's antenna repair does not add to the top's wire, so each partition
# input gets a diode beside its pin. Clock pins are left out, since their
# trunk buffers sit next to them.
set block [ord::get_db_block]
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set diodes 0
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] ne "clf_fitter"} continue
  foreach term [$instance getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || ![$term isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
    lassign [$term getAvgXY] found x y
    if {!$found} continue
    set diode [odb::dbInst_create $block $diode_master partition_diode_$diodes]
    [$diode findITerm A] connect $net
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    incr diodes
  }
}
puts "partition inputs: $diodes diodes"
if {$diodes > 0} {
  global_connect
  detailed_placement
  check_placement
}

# CLOCK TRUNK
# Nets of the clock network that reach no register or macro clock pin form the
# trunk, through the clock gates down to the last buffer level before the
# registers. They take Metal4 and Metal5 at twice the minimum width and spacing
# of the technology LEF; the leaves keep the default rule.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
create_ndr -name clock_trunk -width $::trunk_widths -spacing $::trunk_spacings

source $::env(FLOW_DIR)/clock_nets.tcl
set trunk {}
foreach clock_port {clk pclk} {
  lappend trunk {*}[trunk_nets $clock_port]
}
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "clock trunk: [llength $trunk] nets on the trunk rule"
