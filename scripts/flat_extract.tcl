# The top's views carry no typical SPEF, so the flat run extracts one from the
# final database with the flow's own rules and scaling.
foreach library $::env(CORNER_LIB_FILES) {
  read_liberty $library
}
read_db $::env(DATABASE)
set corner $::env(CORNER)
source $::env(PROJECT)/flow/parasitics.tcl
