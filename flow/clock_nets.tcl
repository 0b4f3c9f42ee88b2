proc clock_cell {master} {
  return [regexp {^sg13g2_(buf|inv)_} [$master getName]]
}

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
      if {![clock_cell [$instance getMaster]]} {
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
