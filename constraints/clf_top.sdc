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

# CLOCKS
set clk_period [expr {$mode eq "shift" ? 40.0 : 8.0}]
set pclk_period [expr {$mode eq "shift" ? 40.0 : 20.0}]
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name pclk -period $pclk_period [get_ports pclk]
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
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl
set on_clk [at_mean_arrival clk]
set on_pclk [at_mean_arrival pclk]

# PIXEL INPUT
set pixel_inputs [get_ports {pix_valid pix_sof pix_data[*]}]
set_input_delay {*}$on_clk -max 3.2 $pixel_inputs
set_input_delay {*}$on_clk -min 0.0 $pixel_inputs

# EVENT OUTPUT
set_input_delay {*}$on_clk -max 4.4 [get_ports evt_ready]
set_input_delay {*}$on_clk -min 0.0 [get_ports evt_ready]
set event_outputs [get_ports {evt_valid evt_data[*]}]
set_output_delay {*}$on_clk -max 4.4 $event_outputs
set_output_delay {*}$on_clk -min 0.0 $event_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr[*] apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay {*}$on_pclk -max 9.0 $apb_inputs
set_input_delay {*}$on_pclk -min 0.0 $apb_inputs
set_output_delay {*}$on_pclk -max 9.0 $apb_outputs
set_output_delay {*}$on_pclk -min 0.0 $apb_outputs

# SCAN PORTS
# Chain 23 is the pclk chain; every other chain, the partitions' included, is on clk.
# The tester gets 40% of the shift period on each side. In func no tester is
# attached and the held scan enable keeps the scan inputs from every capture,
# but the scan flops' scan-data pins keep their setup check, so the pins get a
# nominal 0.1 ns rather than a share that long scan wires could never meet.
set scan_pclk_chain 23
set scan_clk_inputs {}
set scan_clk_outputs {}
for {set chain 0} {$chain < 56} {incr chain} {
  if {$chain == $scan_pclk_chain} continue
  lappend scan_clk_inputs "scan_in\[$chain\]"
  lappend scan_clk_outputs "scan_out\[$chain\]"
}
set scan_clk_inputs [get_ports $scan_clk_inputs]
set scan_clk_outputs [get_ports $scan_clk_outputs]
set scan_pclk_input [get_ports "scan_in\[$scan_pclk_chain\]"]
set scan_pclk_output [get_ports "scan_out\[$scan_pclk_chain\]"]
if {$mode eq "shift"} {
  set scan_clk_delay [expr {0.4 * $clk_period}]
  set scan_pclk_delay [expr {0.4 * $pclk_period}]
} else {
  set scan_clk_delay 0.1
  set scan_pclk_delay 0.1
}
set_input_delay {*}$on_clk -max $scan_clk_delay $scan_clk_inputs
set_input_delay {*}$on_clk -min 0.0 $scan_clk_inputs
set_output_delay {*}$on_clk -max $scan_clk_delay $scan_clk_outputs
set_output_delay {*}$on_clk -min 0.0 $scan_clk_outputs
set_input_delay {*}$on_pclk -max $scan_pclk_delay $scan_pclk_input
set_input_delay {*}$on_pclk -min 0.0 $scan_pclk_input
set_output_delay {*}$on_pclk -max $scan_pclk_delay $scan_pclk_output
set_output_delay {*}$on_pclk -min 0.0 $scan_pclk_output

# RESETS
# rst_n and presetn are asserted asynchronously and released through a
# reset_sync in each domain, so only their wire delay to the synchronizers (and,
# in test_mode, to every flop) is bounded, to one clk period.
set_max_delay -ignore_clock_latency 8.0 -from [get_ports {rst_n presetn}]
# Hold at a synchronizer is meaningless for an asynchronous input.
set_false_path -hold -from [get_ports {rst_n presetn}]

# Each partition's rst_n pin is wired to the rst_n port. The partition
# synchronizes it itself, and its timing view gives the reset pin no check.
# Where the partitions are timing views, the wire from the rst_n port to that
# pin is bounded to one clk period like the ports'. Timed flat, the same path
# ends at the partition's own synchronizer.
if {[llength [get_lib_cells -quiet */clf_fitter]] > 0} {
  set_max_delay -ignore_clock_latency 8.0 -to [get_pins {u_fitter0/rst_n u_fitter1/rst_n u_fitter2/rst_n u_fitter3/rst_n}]
}

# CLK AND PCLK CROSSINGS
# The APB request toggle enters the clk domain through sync_2ff, and the answer
# toggle returns through another. Bounding the wire to the first stage leaves
# the second stage most of a period to resolve.
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks pclk] -to [get_cells {u_apb_bridge.u_req_sync.stage*}]
set_max_delay -ignore_clock_latency 8.0 -from [get_clocks clk] -to [get_cells {u_apb_bridge.u_ack_sync.stage*}]
# Hold at a synchronizer's first stage has no meaning between asynchronous clocks.
set_false_path -hold -from [get_clocks pclk] -to [get_cells {u_apb_bridge.u_req_sync.stage*}]
set_false_path -hold -from [get_clocks clk] -to [get_cells {u_apb_bridge.u_ack_sync.stage*}]

# Address, write data and direction are held in pclk while the toggles differ,
# and the core copies them only after the request toggle has passed both
# synchronizer stages, at least one clk period later; the bound of one clk
# period keeps them settled by then.
set_max_delay -ignore_clock_latency 8.0 -from [get_cells {u_apb_bridge.u_pclk.held_*}] -to [get_clocks clk]
# The held words do not change around the copying edge, so hold is not timed.
set_false_path -hold -from [get_cells {u_apb_bridge.u_pclk.held_*}] -to [get_clocks clk]

# The answer (error flag and read data) is held in clk in the same way and taken
# in pclk after the answer toggle has passed its synchronizer.
set_max_delay -ignore_clock_latency 8.0 -from [get_cells {u_apb_bridge.u_core.answer_*}] -to [get_clocks pclk]
# The held answer does not change around the taking edge, so hold is not timed.
set_false_path -hold -from [get_cells {u_apb_bridge.u_core.answer_*}] -to [get_clocks pclk]
