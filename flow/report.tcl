set stage $::env(STAGE)
set corner $::env(CORNER)
set database $::env(DATABASE)
set level_dir $::env(LEVEL_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set clocked [expr {$stage ni {floorplan placed}}]
set routed [expr {$stage in {routed trunk_eco final}}]

# One corner a session, so that no corner's delays leak into another's paths.
foreach library $::env(CORNER_LIB_FILES) {
  read_liberty $library
}
read_db $database
set ::env(CLF_ROLE) $corner
if {$clocked} {
  set ::clock_tree_built 1
}
read_sdc $::env(PROJECT)/constraints/$::env(DESIGN_NAME).sdc
if {$corner eq "slow"} {
  write_def $level_dir/$stage.def
}

# PARASITICS
# Ideal clocks before the tree, propagated after it; extracted wires once routed.
if {$clocked} {
  set_propagated_clock [all_clocks]
}
if {$routed} {
  set ::env(SPEF) $level_dir/${stage}_$corner.spef
  source $::env(PROJECT)/flow/parasitics.tcl
} elseif {$stage ne "floorplan"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# TIMING
set name [expr {$corner eq "slow" ? $stage : "${stage}_$corner"}]
set report $level_dir/${name}_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -sort_by_slack -digits 3 >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
if {$clocked} {
  report_clock_latency -include_internal_latency -digits 3 >> $report
  report_clock_skew -setup -include_internal_latency -digits 3 >> $report
  report_clock_skew -hold -include_internal_latency -digits 3 >> $report
}

# SUMMARY
set block [ord::get_db_block]
set cells 0
set area 0.0
foreach instance [$block getInsts] {
  set master [$instance getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cells
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set summary [open $level_dir/${name}_summary.txt w]
puts $summary "stage $stage"
puts $summary "corner $corner"
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $area]"
puts $summary "setup_wns_ns [format %.3f [worst_slack -max]]"
puts $summary "setup_tns_ns [format %.3f [total_negative_slack -max]]"
puts $summary "hold_wns_ns [format %.3f [worst_slack -min]]"
puts $summary "hold_tns_ns [format %.3f [total_negative_slack -min]]"
close $summary
puts "[exec cat $level_dir/${name}_summary.txt]"

# TREE WITHOUT DERATES
# The latency report puts the early derate on the first sink and the late one
# on the last, which adds about 0.3 ns at the top; insertion and skew against
# their budgets are read with the derates off. A partition counts with the
# latency inside it, from its timing view.
if {$clocked} {
  unset_timing_derate
  set tree $level_dir/${name}_clock_tree.rpt
  report_clock_latency -include_internal_latency -digits 3 > $tree
}
