# PORT BUDGETS
# The budgets count from the mean clock arrival, which exists only once the tree
# is built, so the constraints are read again here. The stock flow no longer
# holds the SDC's path at this step.
set ::clock_tree_built 1
source $::env(PROJECT)/constraints/$::env(DESIGN_NAME).sdc
set_propagated_clock [all_clocks]

# CLOCK PORTS
# The tree builder hangs its leaf buffers straight on a clock port when a
# clock has few sinks: the top's pclk (92 sinks) drove 12 leaf buffers against
# the fanout limit of 8. Such a port's loads are split by position into groups
# of at most 8, each behind one root buffer at the group's centre.
set fanout_limit 8
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port_name [lsort -unique $clock_ports] {
  set port [[ord::get_db_block] findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} continue
  set loads {}
  foreach term [[$port getNet] getITerms] {
    if {[$term isOutputSignal]} continue
    lassign [$term getAvgXY] found x y
    lappend loads [list [$term getInst] [$term getMTerm] $x $y]
  }
  set count [llength $loads]
  if {$count <= $fanout_limit} continue
  set groups [expr {($count + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {($count + $groups - 1) / $groups}]
  set loads [lsort -real -index 2 $loads]
  set name [$port getName]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member instance mterm x y
      lappend pins [get_pins [$instance getName]/[$mterm getName]]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {$sum_x / double([llength $members]) / $units}] [expr {$sum_y / double([llength $members]) / $units}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
      -buffer_name clkroot_${name}_$group -net_name clkroot_${name}_$group
  }
  puts "clock port $name: $count loads behind $groups root buffers"
}

# LEAVES ROUND A MACRO
# The tree builder clusters sinks by distance alone, so one leaf can hold
# registers on both sides of a stripe-buffer SRAM, and its wire then runs round
# the SRAM: at the top such a leaf gave 174 ps of clock-pin slew at the typical
# corner. Where both L-shaped paths from a leaf's driver to a register cross a
# macro, the registers on the far side get a buffer of their own there.
source $::env(FLOW_DIR)/clock_nets.tcl
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc micron_box {box} {
  set units [expr {double([[ord::get_db_block] getDbUnitsPerMicron])}]
  return [list [expr {[$box xMin] / $units}] [expr {[$box yMin] / $units}] \
    [expr {[$box xMax] / $units}] [expr {[$box yMax] / $units}]]
}

proc segment_hits {x1 y1 x2 y2 box} {
  lassign $box left bottom right top
  return [expr {max($x1, $x2) > $left && min($x1, $x2) < $right && max($y1, $y2) > $bottom && min($y1, $y2) < $top}]
}

proc path_blocked {x1 y1 x2 y2 boxes} {
  set across 0
  set up 0
  foreach box $boxes {
    if {[segment_hits $x1 $y1 $x2 $y1 $box] || [segment_hits $x2 $y1 $x2 $y2 $box]} {
      set across 1
    }
    if {[segment_hits $x1 $y1 $x1 $y2 $box] || [segment_hits $x1 $y2 $x2 $y2 $box]} {
      set up 1
    }
  }
  return [expr {$across && $up}]
}

if {[info exists ::env(CLOCK_DETOUR_SPLIT)] && $::env(CLOCK_DETOUR_SPLIT) eq "1"} {
  # A pin on a macro's edge is not behind it, so the boxes are shrunk by 2 um.
  set macros {}
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
      lassign [micron_box [$instance getBBox]] left bottom right top
      lappend macros [list [expr {$left + 2}] [expr {$bottom + 2}] [expr {$right - 2}] [expr {$top - 2}]]
    }
  }
  set splits 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver {}
    set registers {}
    foreach term [$net getITerms] {
      lassign [$term getAvgXY] found x y
      set point [list [expr {$x / $units}] [expr {$y / $units}]]
      if {[$term isOutputSignal]} {
        set driver $point
      } elseif {![clock_cell [[$term getInst] getMaster]]} {
        lappend registers [list $term {*}$point]
      }
    }
    if {$driver eq "" || [llength $registers] == 0} continue
    set far {}
    foreach register $registers {
      lassign $register term x y
      if {[path_blocked {*}$driver $x $y $macros]} {
        lappend far $register
      }
    }
    if {[llength $far] == 0} continue
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach register $far {
      lassign $register term x y
      lappend pins [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set location [list [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}]]
    set name clkdetour_$splits
    set buffer [insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location -buffer_name $name -net_name $name]
    set buffer [$block findInst [get_full_name $buffer]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    puts "leaf round a macro: [$net getName], [llength $far] of [llength $registers] registers behind [$buffer getName]"
    incr splits
  }
  puts "leaves round a macro: $splits split"
}

# TRUNK PINS AWAY FROM SUPPLY STACKS
# The core grid's TopMetal1 straps come down to the Metal1 rails through via
# stacks at every row. The router reported trunk pins under such a column as
# hemmed in by supply wires and left them on Metal2 and Metal3, which the trunk
# must not use. Every cell on the trunk therefore moves sideways until its trunk
# pins stand TRUNK_PIN_CLEARANCE um clear of each column, and stays there
# through the repair's legalization.
set moved {}
if {[info exists ::env(TRUNK_PIN_CLEARANCE)]} {
  set clearance $::env(TRUNK_PIN_CLEARANCE)

  # Columns of supply vias below Metal5, each with its spans along y.
  set stacks {}
  foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} continue
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] ni {Metal1 Metal2 Metal3 Metal4}} continue
        lassign [micron_box $box] left bottom right top
        dict lappend stacks [list $left $right] [expr {($bottom + $top) / 2}]
      }
    }
  }
  set columns {}
  dict for {span centres} $stacks {
    set centres [lsort -real -unique $centres]
    set first [lindex $centres 0]
    set last $first
    foreach centre [lrange $centres 1 end] {
      if {$centre - $last > 8} {
        lappend columns [list {*}$span [expr {$first - 2}] [expr {$last + 2}]]
        set first $centre
      }
      set last $centre
    }
    lappend columns [list {*}$span [expr {$first - 2}] [expr {$last + 2}]]
  }

  # Trunk pins by cell, as offsets from the cell's origin.
  set trunk_pins {}
  foreach clock_port {clk pclk} {
    foreach net [trunk_nets $clock_port] {
      foreach term [$net getITerms] {
        set instance [$term getInst]
        if {[[$instance getMaster] isBlock] || [$instance isFixed]} continue
        lassign [$instance getLocation] origin_x origin_y
        lassign [micron_box [$term getBBox]] left bottom right top
        dict lappend trunk_pins [$instance getName] [list [expr {$left - $origin_x / $units}] [expr {$right - $origin_x / $units}] $bottom $top]
      }
    }
  }

  # A moved cell must stay on a row and off macros, blockages and fences.
  set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / $units}]
  set rows {}
  foreach row [$block getRows] {
    lassign [micron_box [$row getBBox]] left bottom right top
    dict lappend rows [format %.3f $bottom] [list $left $right]
  }
  set keepouts {}
  foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
      lappend keepouts [micron_box [$instance getBBox]]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend keepouts [micron_box [$blockage getBBox]]
  }
  foreach region [$block getRegions] {
    foreach boundary [$region getBoundaries] {
      lappend keepouts [micron_box $boundary]
    }
  }
  # Moved cells are locked, so no later cell may land on one.
  set taken {}
  dict for {name pins} $trunk_pins {
    set instance [$block findInst $name]
    lassign [$instance getLocation] origin_x origin_y
    set origin_x [expr {$origin_x / $units}]
    set width [expr {[[$instance getMaster] getWidth] / $units}]
    lassign [micron_box [$instance getBBox]] cell_left cell_bottom cell_right cell_top
    set near {}
    foreach column $columns {
      lassign $column left right bottom top
      foreach pin $pins {
        if {[lindex $pin 3] > $bottom && [lindex $pin 2] < $top && \
            $origin_x + [lindex $pin 1] + 40 > $left && $origin_x + [lindex $pin 0] - 40 < $right} {
          lappend near [list $left $right]
          break
        }
      }
    }
    set shift ""
    for {set step 0} {$step <= 60 && $shift eq ""} {incr step} {
      foreach sign {1 -1} {
        set offset [expr {$sign * $step * $site}]
        set x [expr {$origin_x + $offset}]
        set on_row 0
        set row_key [format %.3f $cell_bottom]
        foreach span [expr {[dict exists $rows $row_key] ? [dict get $rows $row_key] : {}}] {
          if {$x >= [lindex $span 0] - 0.001 && $x + $width <= [lindex $span 1] + 0.001} {
            set on_row 1
          }
        }
        set clear $on_row
        foreach keepout $keepouts {
          if {[segment_hits $x [expr {$cell_bottom + 0.01}] [expr {$x + $width}] [expr {$cell_top - 0.01}] $keepout]} {
            set clear 0
          }
        }
        if {$offset != 0 && [dict exists $taken $row_key]} {
          foreach span [dict get $taken $row_key] {
            if {$x < [lindex $span 1] - 0.001 && $x + $width > [lindex $span 0] + 0.001} {
              set clear 0
            }
          }
        }
        foreach column $near {
          lassign $column left right
          foreach pin $pins {
            if {$x + [lindex $pin 1] + $clearance > $left && $x + [lindex $pin 0] - $clearance < $right} {
              set clear 0
            }
          }
        }
        if {$clear} {
          set shift $offset
          break
        }
      }
    }
    if {$shift eq "" || $shift == 0} continue
    dict lappend taken [format %.3f $cell_bottom] [list [expr {$origin_x + $shift}] [expr {$origin_x + $shift + $width}]]
    $instance setLocation [expr {round(($origin_x + $shift) * $units)}] [expr {round($origin_y)}]
    $instance setPlacementStatus LOCKED
    lappend moved $instance
  }
  puts "trunk pins away from supply stacks: [llength $moved] of [dict size $trunk_pins] trunk cells moved"
}

# REPAIR
# Setup and hold at the slow and fast corners together, with the hold margin
# into the SRAMs from the settings. Ports that lost their buffer get one again.
estimate_parasitics -placement
repair_timing_helper
source $::env(FLOW_DIR)/port_buffers.tcl
detailed_placement
check_placement
foreach instance $moved {
  $instance setPlacementStatus PLACED
}
estimate_parasitics -placement

# TREE REPORT
# One report a corner; across both, the earliest arrival would be the fast
# corner's and the latest the slow one's.
set report $::env(LEVEL_DIR)/clock_tree.rpt
report_cts -out_file $::env(LEVEL_DIR)/clock_tree_cells.rpt
close [open $report w]
foreach corner {slow fast} {
  report_clock_latency -include_internal_latency -corner $corner -digits 3 >> $report
  report_clock_skew -setup -include_internal_latency -corner $corner -digits 3 >> $report
  report_clock_skew -hold -include_internal_latency -corner $corner -digits 3 >> $report
}
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
