# FUNCTIONAL ECO ON THE ROUTED TOP
# Applies the list of netlist changes to the released top's routed database.
# Start cells keep their places and every untouched net keeps its wires: only
# the new cells are placed, and only the nets whose pins changed are routed.
foreach library $::env(CORNER_LIB_FILES) {
  read_liberty $library
}
read_db $::env(DATABASE)
set ::env(CLF_ROLE) slow
set ::clock_tree_built 1
read_sdc $::env(PROJECT)/constraints/clf_top.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set touched [dict create]

proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched [$net getName] 1
  }
}

proc net_named {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block $name]
    incr ::nets_created
  }
  return $net
}

# An input port drives only its port buffer in the routed database, so a new
# load of the port's signal goes on the buffer's output.
proc behind_port {net} {
  if {[llength [$net getBTerms]] != 1 || [[lindex [$net getBTerms] 0] getIoType] ne "INPUT"} {
    return $net
  }
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    return $net
  }
  set buffer [[lindex $loads 0] getInst]
  if {![string match sg13g2_buf* [[$buffer getMaster] getName]]} {
    return $net
  }
  foreach term [$buffer getITerms] {
    if {[$term isOutputSignal]} {
      return [$term getNet]
    }
  }
  return $net
}

proc instance_named {name} {
  set instance [$::block findInst $name]
  if {$instance eq "NULL"} {
    error "eco: $name is not in the routed database"
  }
  return $instance
}

# Incremental global routing follows every edit from here on.
global_route -start_incremental

# NETLIST CHANGES
set added {}
set removed {}
set resized {}
set nets_created 0
set changes [open $::env(CHANGES)]
while {[gets $changes line] >= 0} {
  set fields [split $line "\t"]
  set name [lindex $fields 1]
  switch [lindex $fields 0] {
    remove {
      set instance [instance_named $name]
      foreach term [$instance getITerms] {
        touch [$term getNet]
      }
      odb::dbInst_destroy $instance
      lappend removed $name
    }
    add {
      set master [$db findMaster [lindex $fields 2]]
      odb::dbInst_create $block $master $name
      lappend added $name
    }
    resize {
      [instance_named $name] swapMaster [$db findMaster [lindex $fields 2]]
      lappend resized $name
    }
    connect {
      set term [[instance_named $name] findITerm [lindex $fields 2]]
      touch [$term getNet]
      $term disconnect
      set net [behind_port [net_named [lindex $fields 3]]]
      $term connect $net
      touch $net
    }
    disconnect {
      set term [[instance_named $name] findITerm [lindex $fields 2]]
      touch [$term getNet]
      $term disconnect
    }
    default {
      error "eco: unknown change: $line"
    }
  }
}
close $changes
puts "eco: [llength $added] cells added, [llength $removed] removed, [llength $resized] resized, $nets_created nets created"

# DEAD LOGIC
# Gates and repair buffers that drove only the old logic go, and so do antenna
# diodes left alone on a net. Registers, macros and the clock tree stay.
proc is_diode {term} {
  return [string match sg13g2_antenna* [[[$term getInst] getMaster] getName]]
}

proc removable {instance} {
  set master [$instance getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  return [expr {![regexp {_df|dll|lgcp|slgcp|sdf} [$master getName]]}]
}

set swept {}
set diodes_swept 0
set progress 1
while {$progress} {
  set progress 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set loads 0
    set drivers {}
    set net_diodes {}
    foreach term [$net getITerms] {
      if {[is_diode $term]} {
        lappend net_diodes [$term getInst]
      } elseif {[$term isInputSignal]} {
        incr loads
      } elseif {[$term isOutputSignal]} {
        lappend drivers [$term getInst]
      }
    }
    if {$loads > 0 || [llength [$net getBTerms]] > 0} continue
    if {[llength $drivers] == 0 || [removable [lindex $drivers 0]]} {
      foreach diode $net_diodes {
        odb::dbInst_destroy $diode
        incr diodes_swept
      }
    }
    foreach driver $drivers {
      if {![removable $driver]} continue
      foreach term [$driver getITerms] {
        touch [$term getNet]
      }
      lappend swept [$driver getName]
      odb::dbInst_destroy $driver
      set progress 1
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      odb::dbNet_destroy $net
      dict unset touched $name
    }
  }
}
puts "eco: [llength $swept] dead cells and $diodes_swept antenna diodes swept"

# Every touched net that is left has one driver and at least one load.
set faults 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  set drivers [llength [$net getBTerms]]
  set loads 0
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      incr drivers
    } elseif {[$term isInputSignal] && ![is_diode $term]} {
      incr loads
    }
  }
  if {$drivers != 1 || ($loads == 0 && [llength [$net getBTerms]] == 0)} {
    puts "eco: net $name has $drivers drivers and $loads loads"
    incr faults
  }
}
if {$faults > 0} {
  error "eco: $faults touched nets are not driven once or not loaded"
}

# PLACEMENT
# Each new cell starts beside the cells that it drives, so that the new logic
# sits at the registers it feeds and the long wires stay at its inputs, as they
# were in the released logic. A cell whose loads are all new waits for them.
# Only fill cells near it give way; every other start cell is locked.
set start_status [dict create]
foreach instance [$block getInsts] {
  if {[$instance isPlaced]} {
    dict set start_status [$instance getName] [$instance getPlacementStatus]
    $instance setPlacementStatus LOCKED
  }
}

proc centre {instance} {
  set xs {}
  set ys {}
  foreach term [$instance getITerms] {
    set net [$term getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || ![$term isOutputSignal]} continue
    foreach other [$net getITerms] {
      set neighbour [$other getInst]
      if {$neighbour eq $instance || [is_diode $other]} continue
      if {![$neighbour isPlaced]} {
        return {}
      }
      set box [$neighbour getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {[llength $xs] == 0} {
    return {}
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

set unplaced $added
for {set pass 0} {$pass < 8 && [llength $unplaced] > 0} {incr pass} {
  set later {}
  foreach name $unplaced {
    set instance [$block findInst $name]
    set point [centre $instance]
    if {$point eq {}} {
      lappend later $name
      continue
    }
    $instance setLocation {*}$point
    $instance setPlacementStatus PLACED
  }
  set unplaced $later
}
if {[llength $unplaced] > 0} {
  error "eco: no placed neighbour for $unplaced"
}

# TAPS
# Where the released netlist carries a signal on through repair buffers, a new
# input takes the copy whose driver lies nearest, so that it does not lengthen
# the wire from a far driver. A copy already at the fanout limit is passed over.
proc copies {net} {
  set found [list $net]
  set queue [list $net]
  while {[llength $queue] > 0} {
    set current [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach term [$current getITerms] {
      if {![$term isInputSignal]} continue
      set buffer [$term getInst]
      if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
      foreach output [$buffer getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $found
}

proc driver_point {net} {
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set box [[$term getInst] getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach term [$net getBTerms] {
    set box [$term getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return {}
}

proc load_count {net} {
  set count 0
  foreach term [$net getITerms] {
    if {[$term isInputSignal] && ![is_diode $term]} {
      incr count
    }
  }
  return $count
}

set retapped 0
foreach name $added {
  set instance [$block findInst $name]
  lassign [$instance getLocation] x y
  foreach term [$instance getITerms] {
    set net [$term getNet]
    if {![$term isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set best $net
    set best_distance 1e18
    foreach copy [copies $net] {
      set point [driver_point $copy]
      if {$point eq {} || ($copy ne $net && [load_count $copy] >= 8)} continue
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$distance < $best_distance} {
        set best $copy
        set best_distance $distance
      }
    }
    if {$best ne $net} {
      touch $net
      $term disconnect
      $term connect $best
      touch $best
      incr retapped
    }
  }
}
puts "eco: $retapped inputs of new cells moved to a nearer copy of their signal"

# Fill cells carry no signal, so all of them go and come back after routing.
set fillers_removed 0
foreach instance [$block getInsts] {
  if {[string match sg13g2_fill* [[$instance getMaster] getName]]} {
    odb::dbInst_destroy $instance
    incr fillers_removed
  }
}
detailed_placement

# ELECTRICAL REPAIR
# New loads on released nets can break the slew and fanout limits. The repair
# sees only the nets that the ECO touched, and start cells are kept from
# resizing, so it can only add buffers on those nets.
foreach name $added {
  foreach term [[$block findInst $name] getITerms] {
    touch [$term getNet]
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && ![dict exists $touched [$net getName]]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
foreach instance [$block getInsts] {
  if {[dict exists $start_status [$instance getName]]} {
    $instance setDoNotTouch 1
  }
}
estimate_parasitics -placement
repair_design
detailed_placement
foreach instance [$block getInsts] {
  $instance setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}

dict for {name status} $start_status {
  set instance [$block findInst $name]
  if {$instance ne "NULL"} {
    $instance setPlacementStatus $status
  }
}
check_placement

set added {}
foreach instance [$block getInsts] {
  if {![dict exists $start_status [$instance getName]]} {
    lappend added [$instance getName]
  }
}
puts "eco: [llength $added] cells added after the repair"

# Nets of the new cells and of the cells that lost or gained pins lose their wires.
foreach name $added {
  foreach term [[$block findInst $name] getITerms] {
    touch [$term getNet]
  }
}
set rerouted {}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted $net
}
puts "eco: [llength $rerouted] nets to route"

# ROUTING
global_route -end_incremental

# No net is held. Holding every other net, or only the clock nets, as special
# nets shut pins of the new cells in under the held wires (DRT-0073), so the
# router may move a neighbouring wire where a new one needs the room.
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1]
detailed_route {*}$route_args

# ANTENNAS
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_route {*}$route_args
}

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_DATABASE)
write_def $::env(ECO_DEF)

set summary [open $::env(ECO_SUMMARY) w]
puts $summary "cells_added\t[llength $added]"
puts $summary "cells_removed\t[llength $removed]"
puts $summary "cells_resized\t[llength $resized]"
puts $summary "dead_cells_swept\t[llength $swept]"
puts $summary "antenna_diodes_swept\t$diodes_swept"
puts $summary "fill_cells_taken_out\t$fillers_removed"
puts $summary "nets_created\t$nets_created"
puts $summary "nets_routed\t[llength $rerouted]"
close $summary
