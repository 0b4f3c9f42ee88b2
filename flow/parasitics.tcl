source $::env(BUILD)/kit/long_life.tcl

# EXTRACTION
# The stock flow writes its own via resistances into the database, a tenth of
# the technology LEF's, so the LEF's are put back before extraction. The slow
# corner takes maximum RC and the fast one minimum, 12% either side of nominal
# capacitance.
set tech [ord::get_db_tech]
foreach {layer ohms} $::cut_resistances {
  [$tech findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set spef $::env(SPEF)
write_spef $spef
set capacitance_scale [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
exec sed -i "s/^\\*C_UNIT 1 PF\$/*C_UNIT $capacitance_scale PF/" $spef
read_spef $spef
