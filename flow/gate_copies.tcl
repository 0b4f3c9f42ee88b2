# CLOCK GATE COPIES
# A clock gate whose registers lie far apart gets a tree of its own that spans
# them all, and with the trunk rule below the gates that tree's upper nets are
# rule-bound. Each gate's registers are therefore split into groups no wider
# or taller than CLOCK_GATE_SPAN um, and every group beyond the first gets a
# copy of the gate beside it, on the gate's own clock, enable and test inputs.
# The long way then runs on the shared trunk above the gates.
if {![info exists ::env(CLOCK_GATE_SPAN)]} {
  return
}
set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]

proc group_span {points} {
  set xs [lmap point $points {lindex $point 1}]
  set ys [lmap point $points {lindex $point 2}]
  return [list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
    [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# Two-means along the wider side, from its two ends, until each group fits.
proc split_group {points limit} {
  lassign [group_span $points] width height
  if {[llength $points] < 2 || max($width, $height) <= $limit} {
    return [list $points]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $points]
  set centres [list [lrange [lindex $sorted 0] 1 2] [lrange [lindex $sorted end] 1 2]]
  for {set round 0} {$round < 8} {incr round} {
    set halves {{} {}}
    foreach point $points {
      lassign $point term x y
      set distances [lmap centre $centres {expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}}]
      set side [expr {[lindex $distances 0] <= [lindex $distances 1] ? 0 : 1}]
      lset halves $side [linsert [lindex $halves $side] end $point]
    }
    if {[llength [lindex $halves 0]] == 0 || [llength [lindex $halves 1]] == 0} {
      set middle [expr {[llength $sorted] / 2}]
      set halves [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
      break
    }
    set centres {}
    foreach half $halves {
      set count [llength $half]
      lappend centres [list [expr {[tcl::mathop::+ {*}[lmap point $half {lindex $point 1}]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap point $half {lindex $point 2}]] / $count}]]
    }
  }
  return [concat [split_group [lindex $halves 0] $limit] [split_group [lindex $halves 1] $limit]]
}

# The cell goes onto the register nearest the group's centre, and detailed
# placement then finds it a free site close by.
proc group_place {points} {
  set count [llength $points]
  set centre_x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]
  set centre_y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 2}]] / $count}]
  set best ""
  foreach point $points {
    set distance [expr {hypot([lindex $point 1] - $centre_x, [lindex $point 2] - $centre_y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [lindex $point 3]]
    }
  }
  return [lindex $best 1]
}

set gates {}
foreach instance [$block getInsts] {
  if {[regexp {^sg13g2_s?lgcp_} [[$instance getMaster] getName]]} {
    lappend gates $instance
  }
}

set copies 0
set split 0
foreach gate $gates {
  set output [$gate findITerm GCLK]
  set gated_net [$output getNet]
  if {$gated_net eq "NULL"} continue
  set points {}
  foreach term [$gated_net getITerms] {
    if {[$term isOutputSignal]} continue
    lassign [$term getAvgXY] found x y
    lappend points [list $term [expr {$x / $units}] [expr {$y / $units}] [[$term getInst] getLocation]]
  }
  set groups [split_group $points $::env(CLOCK_GATE_SPAN)]
  if {[llength $groups] < 2} continue
  incr split

  # The group nearest the gate keeps it.
  lassign [$gate getLocation] gate_x gate_y
  set nearest 0
  set least ""
  for {set index 0} {$index < [llength $groups]} {incr index} {
    lassign [group_place [lindex $groups $index]] x y
    set distance [expr {hypot($x - $gate_x, $y - $gate_y)}]
    if {$least eq "" || $distance < $least} {
      set least $distance
      set nearest $index
    }
  }
  set groups [linsert [lreplace $groups $nearest $nearest] 0 [lindex $groups $nearest]]
  $gate setLocation {*}[group_place [lindex $groups 0]]

  set number 0
  foreach group [lrange $groups 1 end] {
    incr number
    set name "[$gate getName]_copy$number"
    set copy [odb::dbInst_create $block [$gate getMaster] $name]
    foreach term [$gate getITerms] {
      set net [$term getNet]
      if {$net eq "NULL" || [$term isOutputSignal]} continue
      [$copy findITerm [[$term getMTerm] getName]] connect $net
    }
    set copy_net [odb::dbNet_create $block "[$gated_net getName]_copy$number"]
    $copy_net setSigType [$gated_net getSigType]
    [$copy findITerm GCLK] connect $copy_net
    foreach point $group {
      set term [lindex $point 0]
      $term disconnect
      $term connect $copy_net
    }
    $copy setLocation {*}[group_place $group]
    $copy setPlacementStatus PLACED
    incr copies
  }
}
puts "clock gate copies: $copies added to $split of [llength $gates] gates, span $::env(CLOCK_GATE_SPAN) um"
if {$copies > 0} {
  detailed_placement
  check_placement
}
