# PORT BUDGETS
# The budgets count from the mean clock arrival, which exists only once the tree
# is built, so the constraints are read again here. The stock flow no longer
# holds the SDC's path at this step.
set ::clock_tree_built 1
source $::env(PROJECT)/constraints/$::env(DESIGN_NAME).sdc
set_propagated_clock [all_clocks]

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
