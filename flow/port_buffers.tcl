# PORT BUFFERS
# The repair after the tree can fold the buffer behind a port into the gate
# that it feeds, which once left apb_pwdata[31] on a gate input. Every data port
# must meet a buffer (the repair's inverter pairs count as one), so a port whose
# net reaches any other logic cell gets a buffer of its own, placed at the port
# and legalized with the repair.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  if {[$bterm getName] in $clock_ports} continue
  set bare 0
  foreach term [$net getITerms] {
    set master [[$term getInst] getMaster]
    if {[$master getType] ne "CORE"} continue
    set cell [lindex [get_lib_cells */[$master getName]] 0]
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      set bare 1
    }
  }
  if {!$bare} continue

  set box [$bterm getBBox]
  set location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]]
  if {[$bterm getIoType] eq "OUTPUT"} {
    insert_buffer -buffer_cell sg13g2_buf_1 -load_pins [get_ports [$bterm getName]] -location $location -buffer_name port_buffer
  } else {
    insert_buffer -buffer_cell sg13g2_buf_1 -net [$net getName] -location $location -buffer_name port_buffer
  }
  puts "port buffer added on [$bterm getName]"
  incr port_buffers
}
puts "port buffers added: $port_buffers"
