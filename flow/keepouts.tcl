source $::env(LEVEL_DIR)/plan.tcl
set block [ord::get_db_block]
set tech [ord::get_db_tech]

proc to_dbu {microns} {
  return [ord::microns_to_dbu $microns]
}

# NOTCH
# The bias and reference block owns the notch: no cell, no wire of ours on any layer.
if {[dict exists $::plan notch]} {
  lassign [lmap value [dict get $::plan notch] {to_dbu $value}] x1 y1 x2 y2
  odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING"} {
      odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2
    }
  }
}

# CHANNELS
# Soft blockages leave the channels to wires and the repeaters of repair.
if {[dict exists $::plan channels]} {
  foreach channel [dict get $::plan channels] {
    lassign [lmap value $channel {to_dbu $value}] x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $blockage setSoft
  }
}

# CLOSED GAPS
# Hard blockages where a cell would have no way out below Metal5.
if {[dict exists $::plan blocked]} {
  foreach gap [dict get $::plan blocked] {
    lassign [lmap value $gap {to_dbu $value}] x1 y1 x2 y2
    odb::dbBlockage_create $block $x1 $y1 $x2 $y2
  }
}

# PIXEL INPUT REGISTERS
# Their wires run up the channel from the pins, and with nothing else to hold
# them, placement spread the registers along the channel. A fence keeps them
# in the band at the channel's head.
if {[dict exists $::plan pixel_registers]} {
  lassign [lmap value [dict get $::plan pixel_registers] {to_dbu $value}] x1 y1 x2 y2
  set region [odb::dbRegion_create $block pixel_registers]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x1 $y1 $x2 $y2
  set group [odb::dbGroup_create $region pixel_registers]
  set members 0
  foreach instance [$block getInsts] {
    if {[string match $::env(PIXEL_REGISTERS) [$instance getName]]} {
      $group addInst $instance
      incr members
    }
  }
  puts "pixel input registers: $members in the fence"
  if {$members == 0} {
    utl::error FLW 903 "no instance matches $::env(PIXEL_REGISTERS)"
  }
}
