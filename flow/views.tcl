set database $::env(DATABASE)
set output $::env(VIEWS_DIR)
set corner $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set corner_libraries [dict create slow SLOW_LIB_FILES fast FAST_LIB_FILES typ TYP_LIB_FILES]

foreach library $::env([dict get $corner_libraries $corner]) {
  read_liberty $library
}
read_db $database
set ::env(CLF_VIEWS) 1
read_sdc $::env(STAGE_SDC)
source $platform/setRC.tcl
estimate_parasitics -placement

# The model would count the clock's source latency into every arc.
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name clf_fitter_$corner $output/clf_fitter_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output/clf_fitter.lef
}
