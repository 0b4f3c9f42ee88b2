set corner $::env(CORNER)
set output $::env(VIEWS_DIR)

foreach library $::env(CORNER_LIB_FILES) {
  read_liberty $library
}
read_db $::env(DATABASE)

# The model would count the input drivers into every arc, so the views are
# written from constraints without them (CLF_VIEWS).
set ::env(CLF_VIEWS) 1
set ::env(CLF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $::env(PROJECT)/constraints/$::env(DESIGN_NAME).sdc
set_propagated_clock [all_clocks]
set ::env(SPEF) $output/$::env(DESIGN_NAME)_$corner.spef
source $::env(PROJECT)/flow/parasitics.tcl

write_timing_model -library_name $::env(DESIGN_NAME)_$corner $output/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $output/$::env(DESIGN_NAME).lef
}
