# PORT BUDGETS
# The budgets count from the mean clock arrival, which exists only once the tree
# is built, so the constraints are read again here. The stock flow no longer
# holds the SDC's path at this step.
set ::clock_tree_built 1
source $::env(PROJECT)/constraints/$::env(DESIGN_NAME).sdc
set_propagated_clock [all_clocks]

# CLOCK PORTS
# The tree builder hangs its leaf buffers straight on a clock port when a
# clock has few sinks: the top's pclk (92 sinks) drove 12 leaf buffers against
# the fanout limit of 8. Such a port's loads are split by position into groups
# of at most 8, each behind one root buffer at the group's centre.
set fanout_limit 8
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port_name [lsort -unique $clock_ports] {
  set port [[ord::get_db_block] findBTerm $port_name]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} continue
  set loads {}
  foreach term [[$port getNet] getITerms] {
    if {[$term isOutputSignal]} continue
    lassign [$term getAvgXY] found x y
    lappend loads [list [$term getInst] [$term getMTerm] $x $y]
  }
  set count [llength $loads]
  if {$count <= $fanout_limit} continue
  set groups [expr {($count + $fanout_limit - 1) / $fanout_limit}]
  set size [expr {($count + $groups - 1) / $groups}]
  set loads [lsort -real -index 2 $loads]
  set name [$port getName]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach member $members {
      lassign $member instance mterm x y
      lappend pins [get_pins [$instance getName]/[$mterm getName]]
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set location [list [expr {$sum_x / double([llength $members]) / $units}] [expr {$sum_y / double([llength $members]) / $units}]]
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins -location $location \
      -buffer_name clkroot_${name}_$group -net_name clkroot_${name}_$group
  }
  puts "clock port $name: $count loads behind $groups root buffers"
}

# REPAIR
# Setup and hold at the slow and fast corners together, with the hold margin
# into the SRAMs from the settings.
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement
estimate_parasitics -placement

# TREE REPORT
# One report a corner; across both, the earliest arrival would be the fast
# corner's and the latest the slow one's.
set report $::env(LEVEL_DIR)/clock_tree.rpt
report_cts -out_file $::env(LEVEL_DIR)/clock_tree_cells.rpt
close [open $report w]
foreach corner {slow fast} {
  report_clock_latency -include_internal_latency -corner $corner -digits 3 >> $report
  report_clock_skew -setup -include_internal_latency -corner $corner -digits 3 >> $report
  report_clock_skew -hold -include_internal_latency -corner $corner -digits 3 >> $report
}
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
