# MODE AND CORNER
# Sign-off sets SIGNOFF_MODE and SIGNOFF_ROLE; the flow sets CLF_MODE and
# CLF_ROLE. Without any of them the SDC gives the functional mode with the slow
# corner's derates.
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::env(CLF_MODE)]} {
  set mode $::env(CLF_MODE)
}
set role slow
if {[info exists ::env(SIGNOFF_ROLE)]} {
  set role $::env(SIGNOFF_ROLE)
} elseif {[info exists ::env(CLF_ROLE)]} {
  set role $::env(CLF_ROLE)
}

# CLK
set clk_period [expr {$mode eq "shift" ? 40.0 : 8.0}]
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.24 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# TEST CONTROLS
# Both are static within a mode: 0 in func, 1 in shift. The flow leaves them
# free (CLF_MODE any, timed like func otherwise), so that repair also sees the
# paths that only test_mode opens, such as rst_n to every flop.
if {$mode ne "any"} {
  set test_level [expr {$mode eq "shift" ? 1 : 0}]
  set_case_analysis $test_level [get_ports {scan_en test_mode}]
}

# DERATES
# End-of-life late derates at the slow corner (5% OCV times 8% on data cells and
# 4% on clock cells), plain 5% OCV at the fast and typical corners.
if {$role eq "slow"} {
  set_timing_derate -late -cell_delay -data 1.134
  set_timing_derate -late -cell_delay -clock 1.092
} else {
  set_timing_derate -late -cell_delay 1.05
}
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95

# DESIGN RULES
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.5 [all_clocks]

# DRIVERS AND LOADS
# The top drives every partition input from a register through its link stage.
# Timing views are written without drivers, which the model would count into
# every arc (CLF_VIEWS).
if {![info exists ::env(CLF_VIEWS)]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# LINK PORTS
# Both sides register every link bit. The top owns 60% of the period, so the
# partition keeps 3.2 ns from its input pins to its registers and from its
# registers to its output pins.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set link_budget [expr {0.6 * $clk_period}]
set link_inputs [get_ports {lnk_valid lnk_data[*] res_credit}]
set link_outputs [get_ports {lnk_credit res_valid res_data[*]}]
set_input_delay {*}$outside -max $link_budget $link_inputs
set_input_delay {*}$outside -min 0.0 $link_inputs
set_output_delay {*}$outside -max $link_budget $link_outputs
set_output_delay {*}$outside -min 0.0 $link_outputs

# SCAN PORTS
# Chains run between the top's scan pins and ours with the same 60% share.
set_input_delay {*}$outside -max $link_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $link_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out[*]}]

# SRAM READS
# Every 512 x 32 port is read at most every other cycle, and its DOUT register
# loads in the second cycle after the read, with no logic between. The
# assertions read_*_spacing and read_*_capture of fit_fetch_table and
# cluster_buffer check both rules in every simulation.
set sram_reads [get_cells {*u_sram.u_macro}]
set_multicycle_path -setup 2 -from $sram_reads
set_multicycle_path -hold 1 -from $sram_reads

# RESET
# rst_n is asserted asynchronously and released through the partition's own
# reset_sync, so only its wire delay to the synchronizer (and, in test_mode,
# to every flop) is bounded, to one functional period.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports rst_n]
# Hold at the synchronizer is meaningless for an asynchronous input.
set_false_path -hold -from [get_ports rst_n]
