set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set failures {}
file mkdir $out

proc fail {text} {
  lappend ::failures $text
  puts "FAIL $text"
}

# PARTITION EXCEPTIONS
# The top's constraints cannot see inside a partition, so the partition's own
# exceptions are stated again below for each of its instances. The script stops
# when the partition's constraints hold an exception that is not in this list.
set partition_exceptions {
  {set_multicycle_path -setup 2 -from $sram_reads}
  {set_multicycle_path -hold 1 -from $sram_reads}
  {set_max_delay -ignore_clock_latency 8.0 -from [get_ports rst_n]}
  {set_false_path -hold -from [get_ports rst_n]}
  {set_case_analysis $test_level [get_ports {scan_en test_mode}]}
}
set exception_commands {set_multicycle_path set_false_path set_max_delay set_min_delay set_disable_timing
  set_clock_groups set_case_analysis create_generated_clock}
set stream [open $::env(PARTITION_SDC)]
foreach line [split [read $stream] "\n"] {
  set line [string trim $line]
  if {[lindex [split $line] 0] ni $exception_commands} continue
  if {$line ni $partition_exceptions} {
    puts "ERROR the partition's constraints hold an exception that the flat run does not apply: $line"
    exit 2
  }
}
close $stream

# The top's constraints already bound rst_n from its port through every
# partition, and hold scan_en and test_mode at its ports, so only the SRAM reads
# need stating per instance.
proc partition_exceptions {} {
  foreach instance [get_cells -filter "ref_name == $::env(PARTITION)" *] {
    set name [get_full_name $instance]
    set sram_reads [get_cells -quiet "$name/*u_sram.u_macro"]
    if {[llength $sram_reads] == 0} {
      puts "ERROR no 512 x 32 SRAM found in $name"
      exit 2
    }
    set_multicycle_path -setup 2 -from $sram_reads
    set_multicycle_path -hold 1 -from $sram_reads
  }
}

# LIBRARIES AND NETLISTS
# Linked from Liberty alone; the partition is linked from its netlist, not from
# its timing view.
foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(PARTITION_NETLIST)
read_verilog $::env(TOP_NETLIST)

proc load {mode} {
  link_design $::env(TOP)
  read_spef $::env(TOP_SPEF)
  set instances [get_cells -filter "ref_name == $::env(PARTITION)" *]
  if {[llength $instances] == 0} {
    puts "ERROR no instance of $::env(PARTITION) in $::env(TOP)"
    exit 2
  }
  foreach instance $instances {
    read_spef -path [get_full_name $instance] $::env(PARTITION_SPEF)
  }
  foreach name {SIGNOFF_MODE SIGNOFF_ROLE CLF_VIEWS} {
    unset -nocomplain ::env($name)
  }
  set ::env(CLF_MODE) $mode
  set ::env(CLF_ROLE) $::env(FLAT_CORNER)
  set ::clock_tree_built 1
  read_sdc $::env(TOP_SDC)
  partition_exceptions
  set_propagated_clock [all_clocks]
  return [llength $instances]
}

# SETUP AND HOLD BY MODE
set summary [open $out/flat_$corner.txt w]
puts $summary "corner $corner"
foreach mode {shift func} {
  set instances [load $mode]
  set report $out/flat_${mode}_$corner.rpt
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 > $report
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -digits 3 >> $report
  check_setup -verbose -unconstrained_endpoints >> $report
  foreach side {max min} check {setup hold} {
    set wns [worst_slack -$side]
    set tns [total_negative_slack -$side]
    if {![string is double -strict $wns] || ![string is double -strict $tns]} {
      fail "$check/$mode/$corner: no slack was computed"
      continue
    }
    puts $summary [format "%s %s wns_ns %.3f tns_ns %.3f partitions %d" $check $mode $wns $tns $instances]
    puts [format "%-5s %-5s %-4s WNS %7.3f ns TNS %9.3f ns" $check $mode $corner $wns $tns]
    if {$wns < 0} {
      fail [format "%s/%s/%s: WNS %.3f ns, TNS %.3f ns" $check $mode $corner $wns $tns]
    }
  }
}

# CLOCK TREE
# Measured on the functional mode, which is loaded last.
source [file join [file dirname [info script]] clock_tree.tcl]
close $summary

if {[llength $failures] > 0} {
  puts "flat timing at $corner: [llength $failures] failed"
  exit 1
}
puts "flat timing at $corner: passed"
