set level $::env(LEVEL)
set label "lef/$level"
set failures 0

proc result {ok text} {
  puts "[expr {$ok ? "PASS" : "FAIL"}] $::label: $text"
  if {!$ok} {
    incr ::failures
  }
}

proc overlap {box rect} {
  expr {min([$box xMax], [lindex $rect 2]) > max([$box xMin], [lindex $rect 0]) &&
        min([$box yMax], [lindex $rect 3]) > max([$box yMin], [lindex $rect 1])}
}

read_lef $::env(TECH_LEF)
read_lef $::env(LEF)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster $level]
  if {$found ne "NULL"} {
    set master $found
  }
}
if {$master eq ""} {
  puts "FAIL $label: $::env(LEF) has no macro $level"
  exit 1
}

# OUTLINE
set width [$master getWidth]
set height [$master getHeight]
set die [lmap value $::env(DIE) {expr {round($value * $dbu)}}]
result [expr {[$master getType] eq "BLOCK"}] "class [$master getType]"
result [expr {[list 0 0 $width $height] eq $die}] "size [expr {$width / double($dbu)}] x [expr {$height / double($dbu)}] um, die $::env(DIE)"
set notch {}
if {[info exists ::env(NOTCH)] && $::env(NOTCH) ne ""} {
  set notch [lmap value $::env(NOTCH) {expr {round($value * $dbu)}}]
}

# OVERLAP AND OBSTRUCTIONS
# The overlap boxes must tile the die less the notch exactly: each inside the
# die, none in the notch, no two overlapping, and their areas adding up.
set overlaps {}
set blocked {}
set in_notch {}
foreach box [$master getObstructions] {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    continue
  }
  if {[$layer getType] eq "OVERLAP"} {
    lappend overlaps $box
  } else {
    dict incr blocked [$layer getName]
  }
  if {$notch ne {} && [overlap $box $notch]} {
    lappend in_notch "[$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
  }
}
if {$notch ne {}} {
  result [expr {[llength $in_notch] == 0}] "obstructions in the notch: [llength $in_notch] [lrange $in_notch 0 2]"
}
puts "$label: obstructions by layer: $blocked"
if {$notch ne {}} {
  set area 0
  set stray 0
  foreach box $overlaps {
    set area [expr {$area + double([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
    if {[$box xMin] < 0 || [$box yMin] < 0 || [$box xMax] > $width || [$box yMax] > $height} {
      incr stray
    }
    foreach other $overlaps {
      if {$other ne $box && [overlap $box [list [$other xMin] [$other yMin] [$other xMax] [$other yMax]]]} {
        incr stray
      }
    }
  }
  set expected [expr {double($width) * $height - double([lindex $notch 2] - [lindex $notch 0]) * ([lindex $notch 3] - [lindex $notch 1])}]
  result [expr {[llength $overlaps] > 0 && $stray == 0 && abs($area - $expected) < 1.0}] \
    "OVERLAP [llength $overlaps] boxes, [format %.2f [expr {$area / $dbu / $dbu}]] um2 against the die less the notch, [format %.2f [expr {$expected / $dbu / $dbu}]] um2"
} else {
  result [expr {[llength $overlaps] == 0}] "rectangular block without OVERLAP shapes ([llength $overlaps] found)"
}

# PINS AGAINST THE LAYOUT
# Each pin must have exactly the shapes, on the same layers, that the layout's
# block terminal has, and each signal pin must touch the die's edge.
set laid {}
set stream [open $::env(PINS)]
while {[gets $stream line] >= 0} {
  lassign [split $line \t] name type layer x1 y1 x2 y2
  dict lappend laid $name [list $layer $x1 $y1 $x2 $y2]
  dict set types $name $type
}
close $stream
set differ {}
set inside {}
set edges {}
set supplies {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set shape [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend shapes $shape
      if {[$mterm getSigType] in {POWER GROUND}} {
        dict incr supplies "$name [lindex $shape 0]"
        continue
      }
      lassign $shape layer x1 y1 x2 y2
      set edge [expr {$x1 == 0 ? "left" : $x2 == $width ? "right" : $y1 == 0 ? "bottom" : $y2 == $height ? "top" : ""}]
      if {$edge eq "" || ($notch ne {} && [overlap $box $notch])} {
        lappend inside "$name $shape"
      } else {
        dict incr edges "$edge $layer"
      }
    }
  }
  if {![dict exists $laid $name] || [lsort $shapes] ne [lsort [dict get $laid $name]] || [dict get $types $name] ne [$mterm getSigType]} {
    lappend differ $name
  }
  dict unset laid $name
}
result [expr {[llength $differ] == 0 && [dict size $laid] == 0}] \
  "pins as in the layout: [llength [$master getMTerms]] pins, [llength $differ] differ [lrange $differ 0 4], [dict size $laid] missing [lrange [dict keys $laid] 0 4]"
result [expr {[llength $inside] == 0}] "signal pin shapes off the die's edge or in the notch: [llength $inside] [lrange $inside 0 2]"
puts "$label: signal pin shapes by edge and layer: $edges"
set layers [lsort -unique [lmap key [dict keys $supplies] {lindex $key 1}]]
result [expr {[dict size $supplies] == 2 && $layers eq $::env(SUPPLY_LAYER)}] "supply pins: $supplies"

# LIBERTY AGAINST THE LEF
set signals 0
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    incr signals
  }
}
foreach file $::env(LIBERTY_FILES) {
  read_liberty $file
  set name [file rootname [file tail $file]]
  set cell [get_lib_cells -quiet $name/$level]
  if {$cell eq ""} {
    result 0 "$file has no cell $level in library $name"
    continue
  }
  set missing {}
  set count 0
  foreach pin [get_lib_pins -of_objects $cell] {
    incr count
    set mterm [$master findMTerm [get_name $pin]]
    if {$mterm eq "NULL" || [string tolower [$mterm getIoType]] ne [string map {bidirect inout} [get_property $pin direction]]} {
      lappend missing [get_name $pin]
    }
  }
  result [expr {[llength $missing] == 0 && $count == $signals}] \
    "$name: $count pins against $signals signal pins in the LEF, [llength $missing] without a LEF pin of the same direction [lrange $missing 0 4]"
}

if {$failures} {
  puts "$label: $failures checks failed"
  exit 1
}
puts "$label: every check passed"
