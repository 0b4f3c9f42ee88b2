source $::env(LEVEL_DIR)/plan.tcl

proc place_by_plan {instance key} {
  set spot [dict get $::plan macros $key]
  place_macro -macro_name [$instance getName] \
    -location [list [dict get $spot x] [dict get $spot y]] -orientation [dict get $spot orient] -exact
  $instance setPlacementStatus FIRM
  puts "macro [$instance getName] as $key at [dict get $spot x] [dict get $spot y] [dict get $spot orient]"
}

proc macros_matching {pattern} {
  set found {}
  foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] isBlock] && [string match $pattern [$instance getName]]} {
      lappend found $instance
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_group {pattern keys} {
  set instances [macros_matching $pattern]
  if {[llength $instances] != [llength $keys]} {
    utl::error FLW 901 "macros matching $pattern: [llength $instances], the plan has [llength $keys]"
  }
  foreach instance $instances key $keys {
    place_by_plan $instance $key
  }
}

# PARTITION
if {[dict get $::plan level] eq "clf_fitter"} {
  place_group $::env(CLUSTER_SRAM) {cluster}
  set tables {}
  foreach instance [macros_matching *] {
    if {![string match $::env(CLUSTER_SRAM) [$instance getName]]} {
      lappend tables $instance
    }
  }
  foreach instance $tables key {table0 table1} {
    place_by_plan $instance $key
  }
}

# TOP
if {[dict get $::plan level] eq "clf_top"} {
  foreach index {0 1 2 3} {
    place_group u_fitter$index u_fitter$index
  }
  place_group $::env(STRIPE_SRAM) {stripe0 stripe1 stripe2 stripe3}
  place_group $::env(LABEL_SRAM) {label0 label1}
}

set unplaced {}
foreach instance [macros_matching *] {
  if {[$instance getPlacementStatus] ne "FIRM"} {
    lappend unplaced [$instance getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 902 "macros without a place in the plan: $unplaced"
}
