set level $::env(DESIGN_NAME)
set mode $::env(MODE)

foreach library $::env(CORNER_LIB_FILES) {
  read_liberty $library
}
read_db $::env(DATABASE)

# The committed constraints as sign-off reads them in this mode, with the slow
# corner's derates, written out plain. The port budgets name the register at
# the mean clock arrival of this layout, so the tree counts as built.
set ::env(CLF_MODE) $mode
set ::env(CLF_ROLE) slow
set ::clock_tree_built 1
read_sdc $::env(PROJECT)/constraints/$level.sdc
set_propagated_clock [all_clocks]
write_sdc $::env(HANDOFF_DIR)/${level}_$mode.sdc
