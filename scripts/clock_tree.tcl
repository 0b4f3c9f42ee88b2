set skew_limit $::env(CLOCK_SKEW_LIMIT)
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)

# Latency is read with the derates off, as the targets are stated; the report
# would otherwise put the early derate on the first sink and the late one on
# the last.
unset_timing_derate

# SINKS
# Every register clock pin, and every clock pin of an SRAM, at both levels.
# Clock gates pass the clock on and are no sinks.
set sinks {}
foreach pin [all_registers -clock_pins] {
  set cell [get_property [get_property $pin instance] liberty_cell]
  if {[get_property $cell is_clock_gate]} continue
  dict set sinks [get_full_name $pin] $pin
}
foreach macro [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $macro] {
    if {[get_property $pin is_register_clock]} {
      dict set sinks [get_full_name $pin] $pin
    }
  }
}

# LATENCY BY SINK
set tree $out/clock_tree_$corner.txt
set listing [open $tree w]
foreach {name pin} $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    fail "clock/$corner: $name is reached by [llength $clocks] clocks"
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    fail "clock/$corner: no arrival at $name"
    continue
  }
  set instance [get_property $pin instance]
  set level [expr {[string first / [get_full_name $instance]] >= 0 ? "partition" : "top"}]
  set cell [get_property $instance ref_name]
  set kind [expr {[string match RM_IHPSG13_* $cell] ? "sram" : "register"}]
  puts $listing [format "%s %s %s %.4f %.4f %s" $clock $level $kind $early $late $name]
  foreach group [list $clock "$clock/$level/$kind"] {
    if {![info exists least($group)] || $early < $least($group)} {
      set least($group) $early
      set first($group) $name
    }
    if {![info exists most($group)] || $late > $most($group)} {
      set most($group) $late
      set last($group) $name
    }
    incr count($group)
  }
}
close $listing

# INSERTION AND SKEW
foreach group [lsort [array names count]] {
  puts $summary [format "latency %s %s sinks %d least_ns %.3f most_ns %.3f" $group $corner $count($group) \
    $least($group) $most($group)]
}
foreach clock {clk pclk} {
  if {![info exists count($clock)]} {
    fail "clock/$corner: no sink of $clock found"
    continue
  }
  set skew [expr {$most($clock) - $least($clock)}]
  puts $summary [format "clock %s %s sinks %d insertion_ns %.3f skew_ns %.3f first %s last %s" $clock $corner \
    $count($clock) $most($clock) $skew $first($clock) $last($clock)]
  puts [format "clock %-4s %-4s %6d sinks, insertion %.3f ns (limit %.1f), skew %.3f ns (limit %.1f)" $clock $corner \
    $count($clock) $most($clock) $insertion_limit $skew $skew_limit]
  if {$most($clock) > $insertion_limit} {
    fail [format "insertion/%s/%s: %.3f ns at %s, limit %.1f ns" $clock $corner $most($clock) $last($clock) $insertion_limit]
  }
  if {$skew > $skew_limit} {
    fail [format "skew/%s/%s: %.3f ns from %s to %s, limit %.1f ns" $clock $corner $skew $first($clock) $last($clock) \
      $skew_limit]
  }
}
foreach kind {top/register top/sram partition/register partition/sram} {
  if {![info exists count(clk/$kind)]} {
    fail "clock/$corner: no clk sink of kind $kind found"
  }
}
