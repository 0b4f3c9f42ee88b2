set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOPS
# Each flop is replaced by the scan flop of the same drive and outputs. OpenROAD's
# own scan_replace crashes on IHP once the power grid is built, so this runs
# before it, and keeps the instance names that the equivalence check pairs.
set scan_masters {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    utl::error FLW 910 "no port $name for scan"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

set scan_enable [port_net scan_en]
set swapped 0
foreach instance [$block getInsts] {
  set master [[$instance getMaster] getName]
  if {![dict exists $scan_masters $master]} continue
  set connections {}
  foreach pin [$instance getITerms] {
    if {[$pin getNet] ne "NULL"} {
      lappend connections [[$pin getMTerm] getName] [$pin getNet]
    }
  }
  set name [$instance getName]
  odb::dbInst_destroy $instance
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_masters $master]] $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# CLOCK GATES
# Gates that synthesis inferred have their test enable tied low; every gate must
# be transparent while scan_en or test_mode is high.
set test_enable NULL
set tied 0
foreach instance [$block getInsts] {
  if {[[$instance getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set pin [$instance findITerm SCE]
  set net [$pin getNet]
  set constant 0
  if {$net eq "NULL"} {
    set constant 1
  } else {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set constant 1
      }
    }
  }
  if {!$constant} continue
  if {$test_enable eq "NULL"} {
    set test_enable [odb::dbNet_create $block scan_gate_enable]
    set gate [odb::dbInst_create $block [$db findMaster sg13g2_or2_1] scan_gate_enable_or]
    [$gate findITerm A] connect $scan_enable
    [$gate findITerm B] connect [port_net test_mode]
    [$gate findITerm X] connect $test_enable
  }
  if {$net ne "NULL"} {
    $pin disconnect
  }
  $pin connect $test_enable
  incr tied
}
puts "scan: $tied inferred clock gates made transparent in test"
