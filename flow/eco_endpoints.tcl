# ECO ENDPOINT SLACK
# Setup and hold slack at every register input that the ECO's new cells reach,
# on the ECO's database and, under the same names, on the released one.
set corner $::env(CORNER)
foreach library $::env(CORNER_LIB_FILES) {
  read_liberty $library
}
read_db $::env(DATABASE)
set ::env(CLF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $::env(PROJECT)/constraints/clf_top.sdc
set_propagated_clock [all_clocks]
set ::env(SPEF) $::env(SPEF_OUT)
source $::env(PROJECT)/flow/parasitics.tcl

# On the ECO's database the list is made from the added cells' fanout; the
# released database is read with the same list.
if {[info exists ::env(CHANGES)]} {
  set added {}
  set changes [open $::env(CHANGES)]
  while {[gets $changes line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "add"} {
      lappend added [lindex $fields 1]
    }
  }
  close $changes
  set block [ord::get_db_block]
  set names {}
  set seen [dict create]
  set queue {}
  foreach name $added {
    lappend queue [$block findInst $name]
  }
  while {[llength $queue] > 0} {
    set instance [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$instance getName]]} continue
    dict set seen [$instance getName] 1
    foreach term [$instance getITerms] {
      if {![$term isOutputSignal] || [$term getNet] eq "NULL"} continue
      foreach load [[$term getNet] getITerms] {
        if {![$load isInputSignal]} continue
        set next [$load getInst]
        if {[[$next getMaster] isSequential] || [[$next getMaster] isBlock]} {
          lappend names "[$next getName]/[[$load getMTerm] getName]"
        } elseif {![string match sg13g2_antenna* [[$next getMaster] getName]]} {
          lappend queue $next
        }
      }
    }
  }
  set names [lsort -unique $names]
  set endpoints [open $::env(ENDPOINTS) w]
  puts $endpoints [join $names "\n"]
  close $endpoints
} else {
  set names {}
  set endpoints [open $::env(ENDPOINTS)]
  while {[gets $endpoints line] >= 0} {
    lappend names $line
  }
  close $endpoints
}

set out [open $::env(REPORT) w]
puts $out "endpoint\tsetup_ns\thold_ns"
set worst_setup 1e9
set worst_hold 1e9
foreach name $names {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    error "eco endpoints: no pin $name in $::env(DATABASE)"
  }
  set setup [get_property $pin slack_max]
  set hold [get_property $pin slack_min]
  set worst_setup [expr {min($worst_setup, $setup)}]
  set worst_hold [expr {min($worst_hold, $hold)}]
  puts $out [format "%s\t%.3f\t%.3f" $name $setup $hold]
}
close $out
puts [format "eco endpoints %s: %d register inputs, worst setup %.3f ns, worst hold %.3f ns" $corner [llength $names] $worst_setup $worst_hold]
