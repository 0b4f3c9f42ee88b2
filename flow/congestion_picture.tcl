set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT)

# Supply straps and signal wires would hide the markers.
foreach net [[ord::get_db_block] getNets] {
  foreach wire [$net getSWires] {
    odb::dbSWire_destroy $wire
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# OVERFLOW MARKERS
# A cross on each gcell of the global router's congestion report. The router
# writes no report when it ends without overflow.
set count 0
set report [open [expr {$::env(CONGESTION) eq "" ? "/dev/null" : $::env(CONGESTION)}]]
while {[gets $report line] >= 0} {
  if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
    gui::add_ruler [expr {$x1 - 6}] [expr {$y1 - 6}] [expr {$x2 + 6}] [expr {$y2 + 6}] "" "" 0
    gui::add_ruler [expr {$x1 - 6}] [expr {$y2 + 6}] [expr {$x2 + 6}] [expr {$y1 - 6}] "" "" 0
    incr count
  }
}
close $report
puts "congestion markers: $count"
save_image -area $::env(PICTURE_AREA) -width 360 $::env(PICTURE)
