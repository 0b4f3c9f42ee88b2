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

# The router keeps a trunk wire the rule's spacing from routed nets, but at the
# top it left the corner of a jog 0.4197 um from a supply via pad on Metal5,
# measured corner to corner, against the rule's 0.42 um. Trunk nets whose ruled
# wires on Metal4 or Metal5 come that close to supply metal are found here.
proc supply_shapes {layers} {
  set bucket [expr {20 * $::micron}]
  set shapes {}
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set rects {}
        if {[$box isVia]} {
          set via [$box getTechVia]
          if {$via eq "NULL"} {
            set via [$box getBlockVia]
          }
          lassign [$box getViaXY] x y
          foreach part [$via getBoxes] {
            if {[$part getTechLayer] eq "NULL"} continue
            lappend rects [list [[$part getTechLayer] getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
              [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
          }
        } else {
          lappend rects [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach rect $rects {
          lassign $rect layer x1 y1 x2 y2
          if {$layer ni $layers} continue
          for {set i [expr {$x1 / $bucket}]} {$i <= $x2 / $bucket} {incr i} {
            for {set j [expr {$y1 / $bucket}]} {$j <= $y2 / $bucket} {incr j} {
              dict lappend shapes $layer,$i,$j [list $x1 $y1 $x2 $y2]
            }
          }
        }
      }
    }
  }
  return $shapes
}

proc close_trunk_nets {nets} {
  if {[llength $nets] == 0} {
    return {}
  }
  set bucket [expr {20 * $::micron}]
  set widths {}
  set spacings {}
  foreach layer_rule [[[lindex $nets 0] getNonDefaultRule] getLayerRules] {
    dict set widths [[$layer_rule getLayer] getName] [$layer_rule getWidth]
    dict set spacings [[$layer_rule getLayer] getName] [$layer_rule getSpacing]
  }
  set layers [lsearch -all -inline -not -regexp [dict keys $spacings] {^(Metal1|Metal2|Metal3)$}]
  set shapes [supply_shapes $layers]
  set close {}
  set shape [odb::dbShape]
  set iterator [odb::dbWireShapeItr]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set found 0
    $iterator begin $wire
    while {!$found && [$iterator next $shape]} {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $layers} continue
      set x1 [$shape xMin]
      set y1 [$shape yMin]
      set x2 [$shape xMax]
      set y2 [$shape yMax]
      # Tapers at the pins keep the default width and are left alone.
      if {min($x2 - $x1, $y2 - $y1) < [dict get $widths $layer]} continue
      set spacing [dict get $spacings $layer]
      for {set i [expr {($x1 - $spacing) / $bucket}]} {!$found && $i <= ($x2 + $spacing) / $bucket} {incr i} {
        for {set j [expr {($y1 - $spacing) / $bucket}]} {!$found && $j <= ($y2 + $spacing) / $bucket} {incr j} {
          if {![dict exists $shapes $layer,$i,$j]} continue
          foreach other [dict get $shapes $layer,$i,$j] {
            lassign $other ox1 oy1 ox2 oy2
            set dx [expr {max(0, $ox1 - $x2, $x1 - $ox2)}]
            set dy [expr {max(0, $oy1 - $y2, $y1 - $oy2)}]
            if {$dx * $dx + $dy * $dy < $spacing * $spacing} {
              set found 1
              break
            }
          }
        }
      }
    }
    if {$found} {
      lappend close $net
    }
  }
  return $close
}

# Routed again as it was, that net came back 0.417 um from another corner of
# the same pad. While such nets are routed again, the supply metal on Metal4
# and Metal5 within 20 um of their pins, and along their new global routes, is
# therefore fenced by obstructions one rule spacing wider on every side. A trunk
# net of the release 1.5 top ran 90 um clear of its pins and came back 0.419 um
# from the same supply via in every round while only its pins were fenced.
proc fence_supply {nets} {
  if {[llength $nets] == 0} {
    return {}
  }
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set reach [expr {20 * $::micron}]
  set margin [expr {1 * $::micron}]
  set bucket [expr {20 * $::micron}]
  set spacings {}
  foreach layer_rule [[[lindex $nets 0] getNonDefaultRule] getLayerRules] {
    dict set spacings [[$layer_rule getLayer] getName] [$layer_rule getSpacing]
  }
  set windows {}
  foreach net $nets {
    set x1 1e12
    set y1 1e12
    set x2 -1e12
    set y2 -1e12
    foreach term [$net getITerms] {
      set box [[$term getInst] getBBox]
      set x1 [expr {min($x1, [$box xMin] - $reach)}]
      set y1 [expr {min($y1, [$box yMin] - $reach)}]
      set x2 [expr {max($x2, [$box xMax] + $reach)}]
      set y2 [expr {max($y2, [$box yMax] + $reach)}]
    }
    lappend windows [list $x1 $y1 $x2 $y2]
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend windows [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set shapes [supply_shapes {Metal4 Metal5}]
  set seen {}
  set fence {}
  foreach window $windows {
    lassign $window wx1 wy1 wx2 wy2
    foreach layer {Metal4 Metal5} {
      set spacing [dict get $spacings $layer]
      for {set i [expr {int($wx1) / $bucket}]} {$i <= int($wx2) / $bucket} {incr i} {
        for {set j [expr {int($wy1) / $bucket}]} {$j <= int($wy2) / $bucket} {incr j} {
          if {![dict exists $shapes $layer,$i,$j]} continue
          foreach rect [dict get $shapes $layer,$i,$j] {
            if {[dict exists $seen $layer,$rect]} continue
            lassign $rect x1 y1 x2 y2
            if {$x2 > $wx1 && $x1 < $wx2 && $y2 > $wy1 && $y1 < $wy2} {
              dict set seen $layer,$rect 1
              lappend fence [odb::dbObstruction_create $block [$tech findLayer $layer] \
                [expr {$x1 - $spacing}] [expr {$y1 - $spacing}] [expr {$x2 + $spacing}] [expr {$y2 + $spacing}]]
            }
          }
        }
      }
    }
  }
  puts "trunk ECO: [llength $fence] supply shapes fenced around [llength $nets] nets"
  return $fence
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
if {[llength [low_trunk_nets $trunk]] == 0 && [llength [close_trunk_nets $trunk]] == 0} {
  puts "trunk ECO: no trunk net runs below Metal4 or comes closer than the rule to supply metal"
  write_db $::env(ECO_DATABASE)
  write_def $::env(ECO_DEF)
  exit
}

set before [lindex [low_runs $trunk] 1]
set close_before [llength [close_trunk_nets $trunk]]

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
  set close [close_trunk_nets $trunk]
  set low [low_trunk_nets $trunk]
  puts "trunk ECO: [llength $low] of [llength $trunk] trunk nets with runs below Metal4 and [llength $close] too close to supply metal in round $round"
  if {[llength $low] == 0 && [llength $close] == 0} break
  incr rounds

  # The nets too close to supply metal are routed again with no net held,
  # because a held wire is kept at the default spacing only: with the others
  # held, the fenced net above came 0.216 um from a held trunk net.
  if {[llength $close] > 0} {
    global_route -start_incremental
    foreach net $close {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
    set fence [fence_supply $close]
    detailed_route {*}$every_args
    foreach obstruction $fence {
      odb::dbObstruction_destroy $obstruction
    }
    continue
  }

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
set close_after [llength [close_trunk_nets $trunk]]
puts "trunk ECO: $rounds rounds, [llength $low] trunk nets left with runs below Metal4, $close_after closer than the rule to supply metal"

# The routed database is kept when the ECO leaves more trunk wire below Metal4,
# or more trunk nets too close to supply metal, than it found.
if {$after > $before || $close_after > $close_before} {
  puts [format "trunk ECO: %.1f um below Metal4 and %d close nets against %.1f um and %d before, the routed database is kept" \
    $after $close_after $before $close_before]
  file copy -force $::env(DATABASE) $::env(ECO_DATABASE)
  exit
}
write_db $::env(ECO_DATABASE)
write_def $::env(ECO_DEF)
