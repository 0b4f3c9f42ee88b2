set level $::env(DESIGN_NAME)
set mode $::env(CLF_MODE)
set report [open $::env(CHECK_REPORT) w]
set failures 0

proc verdict {name passed text} {
  set word [expr {$passed ? "PASS" : "FAIL"}]
  if {!$passed} {
    incr ::failures
  }
  puts $::report "$word $name $text"
  puts "$word $name $text"
}

# PENDING
# A row of the pending list excuses a miss when its key, with * as a wildcard,
# matches the miss's key.
set pending {}
if {[file exists $::env(PENDING)]} {
  set stream [open $::env(PENDING)]
  foreach line [split [read $stream] "\n"] {
    set key [lindex [split [string trim $line]] 0]
    if {$key ne "" && ![string match "#*" $key]} {
      lappend pending $key
    }
  }
  close $stream
}

proc listed {keys} {
  foreach row $::pending {
    foreach key $keys {
      if {[string match $row $key]} {
        return $row
      }
    }
  }
  return ""
}

# DESIGN AND CONSTRAINTS
# Unmatched names in the constraints show as warnings while they are read, and
# the caller counts them in the log.
foreach library $::env(CORNER_LIB_FILES) {
  read_liberty $library
}
read_db $::env(DATABASE)
set ::env(CLF_ROLE) slow
set ::clock_tree_built 1
set sdc $::env(PROJECT)/constraints/$level.sdc
if {[info exists ::env(CHECK_SDC)]} {
  set sdc $::env(CHECK_SDC)
}
read_sdc $sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
puts $report "level $level mode $mode"

# UNCONSTRAINED ENDPOINTS
set setup_file $::env(CHECK_REPORT).setup
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $setup_file
set stream [open $setup_file]
set lines [lsearch -all -inline -not [split [read $stream] "\n"] {}]
close $stream

# An input port that drives nothing is listed as an endpoint. It passes only
# when the level's sign-off configuration allows it as an unread input, and
# then no other line may remain for the count.
set allowed {}
set stream [open $::env(PROJECT)/signoff/$level.toml]
set toml [read $stream]
close $stream
foreach {- names} [regexp -all -inline {what = "unread_input"\s*\nnames = \[([^\n]*)\]\s*\n} $toml] {
  foreach name [regexp -all -inline {"[^"]*"} $names] {
    lappend allowed [string trim $name {"}]
  }
}
set unread {}
set bounded {}
set kept {}
foreach line $lines {
  set name [string trim $line]
  set port [$block findBTerm $name]
  if {[regexp {^Warning: There are \d+ unconstrained endpoints\.$} $name]} {
    continue
  }
  if {$name in $allowed && $port ne "NULL" && [$port getIoType] eq "INPUT" &&
      ([$port getNet] eq "NULL" || [llength [[$port getNet] getITerms]] == 0)} {
    lappend unread $name
    continue
  }
  # A macro pin without a check in its timing view is listed too, even where a
  # set_max_delay ends on it; it passes when that bound gives a finite slack.
  set pins [get_pins -quiet $name]
  if {$port eq "NULL" && [llength $pins] == 1} {
    set ends [find_timing_paths -to $pins -path_delay max]
    if {[llength $ends] > 0 && [string is double -strict [get_property [lindex $ends 0] slack]]} {
      lappend bounded $name
      continue
    }
  }
  lappend kept $line
}
if {[llength $unread] > 0} {
  puts $report "unread inputs, allowed by the sign-off configuration: $unread"
}
if {[llength $bounded] > 0} {
  puts $report "macro pins bounded by set_max_delay: $bounded"
}
verdict constraints/$mode [expr {[llength $kept] == 0}] "[llength $kept] lines from check_setup besides [llength $unread] allowed unread inputs and [llength $bounded] bounded macro pins, in [file tail $setup_file]"

# The layout checks below do not depend on the mode, so only the functional
# session makes them.
if {$mode ne "func"} {
  close $report
  if {$failures > 0} {
    puts "route checks of $level in $mode: $failures failed"
    exit 1
  }
  exit 0
}

# MACROS AND PLACEMENT
set placement_ok [expr {![catch {check_placement -verbose} message]}]
verdict placement $placement_ok [expr {$placement_ok ? "check_placement clean" : $message}]
set outside {}
set die [$block getDieArea]
foreach instance [$block getInsts] {
  if {![[$instance getMaster] isBlock]} continue
  set box [$instance getBBox]
  if {![$instance isPlaced] || [$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax] || [$instance getOrient] ni {R0 MX MY R180}} {
    lappend outside [$instance getName]
  }
}
verdict macros [expr {[llength $outside] == 0}] "[llength $outside] macros unplaced, turned or outside the die [lrange $outside 0 4]"

# SUPPLIES
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  set name [$net getName]
  set grid_ok [expr {![catch {check_power_grid -net $name} message]}]
  verdict supply/$name $grid_ok [expr {$grid_ok ? "every supply pin reaches the grid" : $message}]
}

# UNROUTED NETS
set unrouted {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
verdict unrouted [expr {[llength $unrouted] == 0}] "[llength $unrouted] nets without wires [lrange $unrouted 0 4]"

# ROUTER DRC
# The router's report on the database under check. A report older than the
# database belongs to another layout, and a line that is no part of a marker
# means that the report is not in the form read here; either fails.
set drc $::env(ROUTE_DRC)
if {![file exists $drc]} {
  verdict router_drc 0 "no router DRC report at $drc"
} elseif {[file mtime $drc] < [file mtime $::env(DATABASE)]} {
  verdict router_drc 0 "the router DRC report $drc is older than $::env(DATABASE)"
} else {
  set stream [open $drc]
  set lines [split [read $stream] "\n"]
  close $stream
  set markers 0
  set boxes 0
  set unparsed {}
  foreach line $lines {
    if {[regexp {^violation type: \S} $line]} {
      incr markers
    } elseif {[regexp {^\s+bbox = \([-\d.]+, [-\d.]+\) - \([-\d.]+, [-\d.]+\) on Layer \S+$} $line]} {
      incr boxes
    } elseif {![regexp {^\s+(srcs|comment): } $line] && [string trim $line] ne ""} {
      lappend unparsed $line
    }
  }
  if {[llength $unparsed] > 0 || $boxes != $markers} {
    verdict router_drc 0 "[llength $unparsed] unparsed lines and $boxes boxes for $markers markers in $drc, first: [lindex $unparsed 0]"
  } else {
    set row [listed [list "$level:routing" "$level:routing:*"]]
    set excuse [expr {$row ne "" ? ", listed as $row" : ""}]
    verdict router_drc [expr {$markers == 0 || $row ne ""}] "$markers violations in $drc$excuse"
  }
}

# SLACK OF THE DATABASE UNDER CHECK
# The flow's own reports of that stage, one corner each, with both modes timed
# together.
set stage $::env(SUMMARY_STAGE)
foreach {corner library_corner summary} [list slow slow_1p08V_125C $::env(LEVEL_DIR)/${stage}_summary.txt \
    fast fast_1p32V_m40C $::env(LEVEL_DIR)/${stage}_fast_summary.txt] {
  if {![file exists $summary]} {
    verdict slack/$corner 0 "no summary at $summary"
    continue
  }
  set stream [open $summary]
  set text [read $stream]
  close $stream
  foreach {check field} {setup setup_wns_ns hold hold_wns_ns} {
    if {![regexp -line "^$field (\\S+)\$" $text -> slack] || ![string is double -strict $slack]} {
      verdict $check/$corner 0 "no $field in $summary"
      continue
    }
    set row [listed [list "$level:slack:$check/func/$library_corner" "$level:slack:$check/shift/$library_corner"]]
    set excuse [expr {$row ne "" ? ", listed as $row" : ""}]
    verdict $check/$corner [expr {$slack >= 0 || $row ne ""}] "WNS $slack ns$excuse"
  }
}

close $report
if {$failures > 0} {
  puts "route checks of $level in $mode: $failures failed"
  exit 1
}
