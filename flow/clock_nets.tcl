proc clock_cell {master} {
  return [regexp {^sg13g2_(buf|inv)_} [$master getName]]
}

proc clock_gate {master} {
  return [regexp {^sg13g2_s?lgcp_} [$master getName]]
}

# The trunk runs from the port through buffers, inverters and clock gates to
# the last buffer level before the registers and macros.
proc trunk_nets {port_name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    return {}
  }
  set trunk {}
  set todo [list [$port getNet]]
  set seen {}
  while {[llength $todo]} {
    set net [lindex $todo end]
    set todo [lrange $todo 0 end-1]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    set reaches_sink 0
    set next {}
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} continue
      set instance [$term getInst]
      set master [$instance getMaster]
      set passes [expr {[clock_cell $master] || ([clock_gate $master] && [[$term getMTerm] getName] eq "CLK")}]
      if {!$passes} {
        set reaches_sink 1
        continue
      }
      foreach output [$instance getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
    if {!$reaches_sink && [llength $next]} {
      lappend trunk $net
    }
    lappend todo {*}$next
  }
  return $trunk
}
