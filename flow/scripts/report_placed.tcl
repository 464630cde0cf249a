source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(REPORT_ODB)
set block [ord::get_db_block]

# The SDC as sign-off reads it, at the slow corner alone, with placement parasitics. With
# REPORT_TREE set, the clocks propagate and the port budgets count from the tree.
unset -nocomplain ::env(FLOW_SCAN_FREE)
if {[info exists ::env(REPORT_TREE)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc unit_of {name} {
  set path [split $name /]
  return [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
}

# A register's RTL name: the cell name without its bit index, Yosys suffix and pin.
proc register_of {name} {
  regsub {\$_[A-Z0-9_]+_(/[A-Z]+)?$} $name {} name
  regsub {/[A-Z]+$} $name {} name
  regsub -all {\\?\[[0-9]+\\?\]} $name {} name
  return $name
}

# SIZE
set buffers 0
set cells 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    incr buffers
  } elseif {![regexp {^(TAP|FILL|DECAP)} $master]} {
    incr cells
  }
}
puts "cells without buffers, taps and fill: $cells"
puts "buffers: $buffers"
report_design_area

# SLOW CORNER SETUP
report_wns
report_tns
report_worst_slack -max

# Ten worst endpoints
puts [format "%10s  %-60s %s" slack startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack] {
  puts [format "%10.1f  %-60s %s" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Failing endpoints by unit pair and by register pair
set pairs [dict create]
set registers [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  foreach {table key} [list pairs [list [unit_of $from] [unit_of $to]] registers [list [register_of $from] [register_of $to]]] {
    if {[dict exists [set $table] $key]} {
      lassign [dict get [set $table] $key] count worst
      dict set $table $key [list [incr count] [expr {min($worst, $slack)}]]
    } else {
      dict set $table $key [list 1 $slack]
    }
  }
}
puts [format "%-28s %-28s %10s %10s" "from unit" "to unit" endpoints worst]
foreach entry [lsort -real -index {1 1} [lmap {key value} $pairs {list $key $value}]] {
  lassign $entry key value
  puts [format "%-28s %-28s %10d %10.1f" {*}$key {*}$value]
}
puts [format "%10s %10s  %-44s %s" worst endpoints "from register" "to register"]
foreach entry [lrange [lsort -real -index {1 1} [lmap {key value} $registers {list $key $value}]] 0 9] {
  lassign $entry key value
  puts [format "%10.1f %10d  %-44s %s" [lindex $value 1] [lindex $value 0] {*}$key]
}

# Worst path in full
report_checks -path_delay max -fields {slew cap fanout} -digits 1

write_def $::env(REPORT_DEF)
