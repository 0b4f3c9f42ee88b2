set stage $::env(STAGE)
set database $::env(DATABASE)
set constraints $::env(STAGE_SDC)
set level_dir $::env(LEVEL_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $database
read_sdc $constraints
source $platform/setRC.tcl
write_def $level_dir/$stage.def

# TIMING
# Ideal clocks before the tree; derates, uncertainty and scan are in.
if {$stage ne "floorplan"} {
  estimate_parasitics -placement
}
set report $level_dir/${stage}_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack \
  -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
report_tns -digits 3 >> $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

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
set summary [open $level_dir/${stage}_summary.txt w]
puts $summary "stage $stage"
puts $summary "cells $cells"
puts $summary "cell_area_um2 [format %.1f $area]"
puts $summary "setup_wns_ns [format %.3f [worst_slack -max]]"
puts $summary "setup_tns_ns [format %.3f [total_negative_slack -max]]"
puts $summary "hold_wns_ns [format %.3f [worst_slack -min]]"
close $summary
puts "[exec cat $level_dir/${stage}_summary.txt]"
