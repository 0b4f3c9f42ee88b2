# NETLIST CHANGES OF THE ECO
# The router's update_netlist takes the released synthesis to the patched one
# with as few gates as its solver finds, keeping every gate that still serves.
# The edit is made on the synthesized netlist, where names are those of the
# routed database, and written out as a list of changes that flow/eco.tcl
# applies to the routed database by name. On the routed database itself the
# command would also take out the scan flops and the clock tree, which the
# patched synthesis does not have.
foreach library $::env(CORNER_LIB_FILES) {
  read_liberty $library
}
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_verilog $::env(RELEASED_NETLIST)
link_design $::env(DESIGN_NAME)
set block [ord::get_db_block]

proc connections {block} {
  set result {}
  foreach instance [$block getInsts] {
    set pins {}
    foreach term [$instance getITerms] {
      set net [$term getNet]
      if {$net ne "NULL"} {
        dict set pins [[$term getMTerm] getName] [$net getName]
      }
    }
    dict set result [$instance getName] [list [[$instance getMaster] getName] $pins]
  }
  return $result
}

set before [connections $block]
set nets [update_netlist $::env(PATCHED_NETLIST)]
set after [connections $block]

# CHANGE LIST
set out [open $::env(CHANGES) w]
set counts {remove 0 add 0 connect 0 disconnect 0 resize 0}
dict for {name entry} $before {
  if {![dict exists $after $name]} {
    puts $out "remove\t$name"
    dict incr counts remove
  }
}
dict for {name entry} $after {
  lassign $entry master pins
  if {![dict exists $before $name]} {
    puts $out "add\t$name\t$master"
    dict incr counts add
    set old_pins {}
  } else {
    lassign [dict get $before $name] old_master old_pins
    if {$old_master ne $master} {
      puts $out "resize\t$name\t$master"
      dict incr counts resize
    }
  }
  dict for {pin net} $pins {
    if {![dict exists $old_pins $pin] || [dict get $old_pins $pin] ne $net} {
      puts $out "connect\t$name\t$pin\t$net"
      dict incr counts connect
    }
  }
  dict for {pin net} $old_pins {
    if {![dict exists $pins $pin]} {
      puts $out "disconnect\t$name\t$pin"
      dict incr counts disconnect
    }
  }
}
close $out
puts "eco changes: $nets nets with other pins; [join [lmap {kind count} $counts {list $count $kind}] {, }]"
