# TRUNK ECO ON THE ROUTED DATABASE
# The detailed router joins trunk buffers that stand close together by short
# runs on Metal2 and Metal3 inside their pins' guides, and it gives the trunk
# nets that climb the corridors beside region T's SRAM stack up to the signals
# there. Every later repair routes again, so the trunk is put back onto Metal4
# and Metal5 as the flow's last routing step. Trunk nets with such runs lose
# their wires and are routed again with Metal4 as the lowest layer while every
# other net is held as it is (marked special, which the router leaves alone).
# Without the hold, the passes that settle the faults moved the same nets down
# again, and a pass with Metal4 as the lowest layer for every net multiplied
# the faults. The held pass stops after 16 iterations, since a pin walled in
# by supply wires never settles.
read_db $::env(DATABASE)

set block [ord::get_db_block]
set micron [[ord::get_db_tech] getDbUnitsPerMicron]
set trunk {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend trunk $net
  }
}

# A run on Metal2 or Metal3 that reaches more than 2 um from the net's pins.
proc pin_boxes {net} {
  set boxes {}
  foreach term [$net getITerms] {
    set box [[$term getInst] getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach term [$net getBTerms] {
    set box [$term getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $boxes
}

proc distance {x y boxes} {
  set least 1e12
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set least [expr {min($least, max($x1 - $x, $x - $x2, $y1 - $y, $y - $y2, 0))}]
  }
  return $least
}

proc low_runs {nets} {
  set low {}
  set length 0.0
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  set reach [expr {2.0 * $::micron}]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set boxes [pin_boxes $net]
    set found 0
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ni {Metal2 Metal3}} continue
      if {[distance [$shape xMin] [$shape yMin] $boxes] > $reach || [distance [$shape xMax] [$shape yMax] $boxes] > $reach} {
        set found 1
        set length [expr {$length + max([$shape xMax] - [$shape xMin], [$shape yMax] - [$shape yMin]) / double($::micron)}]
      }
    }
    if {$found} {
      lappend low $net
    }
  }
  return [list $low $length]
}

proc low_trunk_nets {nets} {
  return [lindex [low_runs $nets] 0]
}

# Even with Metal4 as its lowest layer the router still stepped down to Metal3
# for a few microns where held wires crowd Metal4 and Metal5. Around the nets
# being rerouted, Metal2 and Metal3 are therefore closed by obstructions in
# bands 1.26 um high, open only over each of their cells and 0.6 um round it,
# so that no lower-layer wire can reach 2 um from a pin. The held wires that
# these obstructions cover are reported as shorts by that pass and are not
# faults: the obstructions go before the pass on every layer.
proc close_lower_layers {nets} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set margin [expr {round(0.6 * $::micron)}]
  set reach [expr {round(100.0 * $::micron)}]
  set band [expr {round(1.26 * $::micron)}]
  set core [$block getCoreArea]
  set windows {}
  set left [$core xMax]
  set bottom [$core yMax]
  set right [$core xMin]
  set top [$core yMin]
  foreach net $nets {
    foreach term [$net getITerms] {
      set box [[$term getInst] getBBox]
      lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
      set left [expr {min($left, [$box xMin])}]
      set bottom [expr {min($bottom, [$box yMin])}]
      set right [expr {max($right, [$box xMax])}]
      set top [expr {max($top, [$box yMax])}]
    }
  }
  set left [expr {max([$core xMin], $left - $reach)}]
  set bottom [expr {max([$core yMin], $bottom - $reach)}]
  set right [expr {min([$core xMax], $right + $reach)}]
  set top [expr {min([$core yMax], $top + $reach)}]
  set closed {}
  for {set y $bottom} {$y < $top} {incr y $band} {
    set y2 [expr {min($top, $y + $band)}]
    set open {}
    foreach window $windows {
      lassign $window x1 y1 x2 y2w
      if {$y1 < $y2 && $y2w > $y} {
        lappend open [list $x1 $x2]
      }
    }
    set x $left
    foreach span [lsort -integer -index 0 $open] {
      lassign $span x1 x2
      if {$x1 > $x} {
        foreach layer {Metal2 Metal3} {
          lappend closed [odb::dbObstruction_create $block [$tech findLayer $layer] $x $y $x1 $y2]
        }
      }
      set x [expr {max($x, $x2)}]
    }
    if {$x < $right} {
      foreach layer {Metal2 Metal3} {
        lappend closed [odb::dbObstruction_create $block [$tech findLayer $layer] $x $y $right $y2]
      }
    }
  }

  # Signal wires leave the macros' pins on Metal4 with the default spacing, and
  # a trunk wire that hugged a pin edge came 0.416 um from one of them. The
  # trunk never ends at a macro, so Metal4 is closed 2 um round each of them.
  set ring [expr {round(2.0 * $::micron)}]
  set metal4 [$tech findLayer Metal4]
  foreach instance [$block getInsts] {
    if {![[$instance getMaster] isBlock]} continue
    set box [$instance getBBox]
    set x1 [expr {[$box xMin] - $ring}]
    set y1 [expr {[$box yMin] - $ring}]
    set x2 [expr {[$box xMax] + $ring}]
    set y2 [expr {[$box yMax] + $ring}]
    lappend closed [odb::dbObstruction_create $block $metal4 $x1 $y1 $x2 [$box yMin]]
    lappend closed [odb::dbObstruction_create $block $metal4 $x1 [$box yMax] $x2 $y2]
    lappend closed [odb::dbObstruction_create $block $metal4 $x1 [$box yMin] [$box xMin] [$box yMax]]
    lappend closed [odb::dbObstruction_create $block $metal4 [$box xMax] [$box yMin] $x2 [$box yMax]]
  }
  puts "trunk ECO: [llength $closed] obstructions around [llength $nets] nets and the macros"
  return $closed
}

# A level whose trunk is already clean passes through unchanged.
if {[llength [low_trunk_nets $trunk]] == 0} {
  puts "trunk ECO: no trunk net runs below Metal4"
  write_db $::env(ECO_DATABASE)
  write_def $::env(ECO_DEF)
  exit
}

set before [lindex [low_runs $trunk] 1]

# FILLERS OUT
# Antenna diodes need free sites.
remove_fillers

# REROUTE
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock Metal4-Metal5
set report $::env(REPORTS_DIR)/5_4_trunk_eco_drc.rpt
set upper_args [list -bottom_routing_layer Metal4 -top_routing_layer $::env(MAX_ROUTING_LAYER) -droute_end_iter 16 -verbose 1]
set every_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $report -verbose 1]
set rounds 0
for {set round 0} {$round < 3} {incr round} {
  set low [low_trunk_nets $trunk]
  puts "trunk ECO: [llength $low] of [llength $trunk] trunk nets with runs below Metal4 in round $round"
  if {[llength $low] == 0} break
  incr rounds

  global_route -start_incremental
  foreach net $low {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental

  set held {}
  foreach net [$block getNets] {
    if {![$net isSpecial] && [lsearch -exact $low $net] < 0} {
      $net setSpecial
      lappend held $net
    }
  }
  set closed [close_lower_layers $low]
  detailed_route {*}$upper_args
  foreach obstruction $closed {
    odb::dbObstruction_destroy $obstruction
  }
  foreach net $held {
    $net clearSpecial
  }

  # Where the trunk could not get past a held wire, the signals give way: the
  # trunk is held in turn while a pass on every layer settles the faults.
  foreach net $trunk {
    $net setSpecial
  }
  detailed_route {*}$every_args
  foreach net $trunk {
    $net clearSpecial
  }
  detailed_route {*}$every_args
}

# ANTENNAS
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas sg13g2_antennanp
  detailed_route {*}$every_args
}

# FILLERS BACK
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

lassign [low_runs $trunk] low after
puts "trunk ECO: $rounds rounds, [llength $low] trunk nets left with runs below Metal4"

# The routed database is kept when the ECO leaves more trunk wire below Metal4
# than it found.
if {$after > $before} {
  puts [format "trunk ECO: %.1f um below Metal4 against %.1f um before, the routed database is kept" $after $before]
  file copy -force $::env(DATABASE) $::env(ECO_DATABASE)
  exit
}
write_db $::env(ECO_DATABASE)
write_def $::env(ECO_DEF)
