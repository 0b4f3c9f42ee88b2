# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails on Metal1, upright TopMetal1 straps in the top's own area and TopMetal2
# straps over everything, which also carry the supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 45.6 -offset 11.4
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 48.0 -offset 12.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM GRID
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -voltage_domains CORE -halo {2 2}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 15.12 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# PARTITIONS
# Each partition brings its supply pins up on TopMetal1; the top's TopMetal2 straps
# pass over it and only need the vias.
define_pdn_grid -name partition -macro -cells {clf_fitter} -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}
