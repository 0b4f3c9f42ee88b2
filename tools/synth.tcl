# Words: TOP NETLIST SDC BLACKBOXES SOURCES...
lassign $argv top netlist sdc blackboxes
set sources [lrange $argv 4 end]
set output [file dirname $netlist]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# LIBRARIES
# Slow corner first, since the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
  read_lef $kit/sg13g2_sram/lef/$sram.lef
}
read_lef $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 8}]

# CELLS
# Probe, hold and two-output cells stay out, as in the platform; the scan
# flops are added after the floorplan.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate* sg13g2_antennanp}

# REGISTERS
# Keep every register of the RTL under its own name and polarity, so that the
# RTL sign-off and equivalence checks pair them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# CLOCK GATES
# CLOCK_GATING=forced gives every enable of 8 bits or more its gate; auto keeps
# only the gates that the tool's own estimate finds worth their tree.
set gating [expr {[info exists ::env(CLOCK_GATING)] ? $::env(CLOCK_GATING) : "auto"}]
if {$gating eq "auto"} {
  set_clock_gating -auto -cells sg13g2_slgcp_1 -min_bits 8
} elseif {$gating eq "forced"} {
  set_clock_gating -cells sg13g2_slgcp_1 -min_bits 8
} else {
  error "CLOCK_GATING must be auto or forced, not $gating"
}

# DESIGN
foreach module $blackboxes {
  read_rtl -blackbox $module
}
read_rtl -top $top -unit_per_file {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high
report_results
report_cell_usage > $output/synth_cells.txt
report_design_area > $output/synth_area.txt
report_checks -path_count 20 > $output/synth_paths.txt
write_register_record $output/synth_registers.tsv
write_netlist $netlist
