set block [ord::get_db_block]
set ::scan_flops {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2}

# A chain may not end on a synchronizer's first stage (sync_2ff's stage, the
# capture flop of reset_sync), or the scan output would leave the crossing unguarded.
set ::synchronizer_patterns [list {*.stage$*} {*.stage\\\[*} {*.capture$*}]

proc clock_port {pin} {
  # Follow the clock back through buffers, inverters and clock gates to its port.
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL"} { return "" }
    foreach port [$net getBTerms] {
      if {[$port getIoType] eq "INPUT"} { return [$port getName] }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} { return "" }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp* $master]} {
      set pin [$driver findITerm CLK]
    } elseif {[string match sg13g2_buf* $master] || [string match sg13g2_inv* $master]} {
      set pin [$driver findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

proc is_synchronizer {name} {
  foreach pattern $::synchronizer_patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {instance} {
  set pin [$instance findITerm Q]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$instance getName]_scan"]
    $pin connect $net
  }
  return $net
}

proc remove_dead_driver {net} {
  # Drop the tie cell and buffers that drove a scan output before stitching.
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] } else { incr loads }
    }
    if {$loads || $driver eq ""} return
    set next NULL
    set input [$driver findITerm A]
    if {$input ne "NULL"} { set next [$input getNet] }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# DOMAINS
set domains {}
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] ni $::scan_flops} continue
  set clock [clock_port [$instance findITerm CLK]]
  if {$clock eq ""} {
    utl::error FLW 920 "scan: no clock port found for [$instance getName]"
  }
  dict lappend domains $clock $instance
}

# ORDER BY LOCATION
# Flops are taken in bands of rows, left to right and back again, and each
# domain's list is cut into chains of equal length.
set band [ord::microns_to_dbu 40]
set report [open $::env(LEVEL_DIR)/scan_chains.tsv w]
puts $report "chain\tclock\tlength\tfirst\tlast"
foreach spec $::env(SCAN_CHAINS) {
  lassign $spec clock count first_chain
  if {![dict exists $domains $clock]} {
    utl::error FLW 921 "scan: no flops on clock $clock"
  }
  set keyed {}
  foreach instance [dict get $domains $clock] {
    lassign [$instance getLocation] x y
    set row [expr {$y / $band}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along [$instance getName] $instance]
  }
  set ordered [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 3}]
  set total [llength $ordered]
  set length [expr {($total + $count - 1) / $count}]
  for {set chain 0} {$chain < $count} {incr chain} {
    set members [lrange $ordered [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
    if {![llength $members]} {
      utl::error FLW 922 "scan: chain [expr {$first_chain + $chain}] on $clock is empty"
    }
    set last [expr {[llength $members] - 1}]
    for {set spot $last} {$spot > 0 && [is_synchronizer [[lindex $members $spot] getName]]} {incr spot -1} {}
    if {$spot != $last} {
      set moved [lindex $members $spot]
      set members [lreplace $members $spot $spot]
      lappend members $moved
    }
    if {[is_synchronizer [[lindex $members end] getName]]} {
      utl::error FLW 923 "scan: chain [expr {$first_chain + $chain}] can only end on a synchronizer"
    }
    set port_index [expr {$first_chain + $chain}]
    set source [port_net "scan_in\[$port_index\]"]
    # A port that the RTL already uses belongs to a partition's chain; stitching
    # it would cut that chain off.
    if {[llength [$source getITerms]]} {
      utl::error FLW 924 "scan: scan_in\[$port_index\] already drives [llength [$source getITerms]] pins"
    }
    foreach instance $members {
      set pin [$instance findITerm SCD]
      if {[$pin getNet] ne "NULL"} { $pin disconnect }
      $pin connect $source
      set source [output_net $instance]
    }
    set output [$block findBTerm "scan_out\[$port_index\]"]
    set old [$output getNet]
    $output disconnect
    remove_dead_driver $old

    # The port buffers went in before the chains, so the last flop gets one of its own.
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$port_index"]
    set port_net [odb::dbNet_create $block "scan_out_port_$port_index"]
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $port_net
    $output connect $port_net
    lassign [[lindex $members end] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    puts $report "$port_index\t$clock\t[llength $members]\t[[lindex $members 0] getName]\t[[lindex $members end] getName]"
  }
}
close $report
