# TRUNK FIRST
# Routed among the signals, trunk pins in region T were walled in by signal
# wires on Metal4, the trunk stepped down to Metal2 and Metal3, and later
# routing moved it down again. A level with TRUNK_FIRST = 1 therefore gives the
# router its trunk nets to route first and give way last, and keeps them on
# Metal4 and Metal5 in this and every later routing call of the session,
# the routed repair's included (ways into pins aside).
set ::trunk_first_nets {}
if {![info exists ::env(TRUNK_FIRST)] || $::env(TRUNK_FIRST) ne "1"} {
  return
}
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && [$rule getName] eq "clock_trunk"} {
    lappend ::trunk_first_nets [$net getName]
  }
}
set_net_routing -layers Metal4-Metal5 $::trunk_first_nets
set ::env(DETAILED_ROUTE_ARGS) [list -droute_end_iter 64 -verbose 1 -drc_report_iter_step 5 -first_nets $::trunk_first_nets]
puts "trunk first: [llength $::trunk_first_nets] trunk nets"
