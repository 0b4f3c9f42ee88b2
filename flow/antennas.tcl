# ANTENNAS
# A margin of 30% leaves room for the wires that detailed routing lengthens.
repair_antennas sg13g2_antennanp -ratio_margin 30
check_placement
check_antennas -report_file $::env(LEVEL_DIR)/global_route_antennas.rpt
