set level $::env(DESIGN_NAME)
set corner $::env(CORNER)
set output $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)

foreach library $::env(CORNER_LIB_FILES) {
  read_liberty $library
}
read_db $::env(DATABASE)

# CONSTRAINTS
# The model would count an input driver into every arc, so the constraints are
# read from a copy without their set_driving_cell lines. The applied copy keeps
# the derates that went into the model.
set ::env(CLF_VIEWS) 1
set ::env(CLF_MODE) func
set ::env(CLF_ROLE) $corner
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
write_sdc $work/${level}_${corner}_applied.sdc

# PARASITICS
set ::env(SPEF) $output/${level}_$corner.spef
source $::env(PROJECT)/flow/parasitics.tcl

# TIMING MODEL
write_timing_model -library_name ${level}_$corner $output/${level}_$corner.lib

# ABSTRACT, LVS NETLIST AND PINS
# The pins are listed as laid out, for the read-back of the abstract.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $work/${level}_abstract.lef
  write_verilog -include_pwr_gnd $output/${level}_lvs.v

  set pins [open $work/${level}_pins.tsv w]
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $pins [join [list [$bterm getName] [$bterm getSigType] [[$box getTechLayer] getName] \
          [$box xMin] [$box yMin] [$box xMax] [$box yMax]] \t]
      }
    }
  }
  close $pins
}
