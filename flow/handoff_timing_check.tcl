set level $::env(LEVEL)
set label "timing/[file rootname [file tail $::env(NETLIST)]]_$::env(CORNER)_$::env(MODE)"

foreach library $::env(CORNER_LIB_FILES) {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# ANNOTATION
# A driver without parasitics passes only where its net has no load at all,
# such as an SRAM's unused data outputs, or where it is a supply port.
with_output_to_variable report {report_parasitic_annotation -report_unannotated}
set listing 0
set dangling 0
set loaded {}
set supplies 0
foreach line [split $report \n] {
  if {[regexp {^Found (\d+) unannotated} $line -> count]} {
    set listing 1
    continue
  }
  if {[regexp {^Found (\d+) partially} $line -> partial]} {
    set listing 0
    continue
  }
  set name [string trim $line]
  if {!$listing || $name eq ""} {
    continue
  }
  if {$name in {VDD VSS}} {
    incr supplies
    continue
  }
  if {[string first / $name] >= 0} {
    set pin [sta::find_pin $name]
  } else {
    set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]]
  }
  set net [get_nets -quiet -of_objects $pin]
  set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
    [get_ports -quiet -of_objects $net -filter "direction == output"]]
  if {$net ne "" && [llength $loads] == 0} {
    incr dangling
  } else {
    lappend loaded $name
  }
}
if {![info exists count] || ![info exists partial]} {
  puts "FAIL $label: the annotation report could not be read"
  exit 1
}
set ok [expr {[llength $loaded] == 0 && $partial == 0}]
puts "[expr {$ok ? "PASS" : "FAIL"}] $label: $count drivers without parasitics ($dangling on nets without loads,\
  $supplies supply ports, [llength $loaded] with loads [lrange $loaded 0 4]), $partial in part"

# SLACK
# Reported for the record; the sign-off command judges timing.
puts "$label: setup [format %.3f [worst_slack -max]] ns, hold [format %.3f [worst_slack -min]] ns"
if {!$ok} {
  exit 1
}
