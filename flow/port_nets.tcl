# PORT NETS
# Setup repair can fold the buffer behind a port into the logic that it feeds,
# which once left apb_pwdata[31] on a gate input. Every port must meet a
# buffer, so the nets of the data ports are kept as they are while a repair
# runs (keep_port_nets 1) and released after it (keep_port_nets 0).
proc keep_port_nets {keep} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  set count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    if {[$bterm getName] in $clock_ports} continue
    $net setDoNotTouch $keep
    incr count
  }
  puts "port nets kept: $keep on $count nets"
}
