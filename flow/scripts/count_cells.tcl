read_db $::env(ODB)
set block [ord::get_db_block]

# CELLS BY UNIT
# Hierarchical synthesis keeps each unit's instance name as the first part of its cells' names.
# Buffers and tie cells are counted apart, as sign-off's logic_cells leaves them out.
set units [dict create]
set buffers 0
set ties 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(BUF|HB)} $master]} {
    incr buffers
    continue
  }
  if {[string match TIE* $master]} {
    incr ties
    continue
  }
  set path [split [$inst getName] /]
  set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "(top)"}]
  dict incr units $unit
  if {[string match SDF* $master] || [string match DFF* $master]} {
    dict incr flops $unit
  }
}

set total 0
puts [format "%-32s %8s %8s" unit cells flops]
foreach unit [lsort -dictionary [dict keys $units]] {
  set count [dict get $units $unit]
  set flop_count [expr {[info exists flops] && [dict exists $flops $unit] ? [dict get $flops $unit] : 0}]
  puts [format "%-32s %8d %8d" $unit $count $flop_count]
  incr total $count
}
puts [format "%-32s %8d" "logic_cells" $total]
puts [format "%-32s %8d" "buffers" $buffers]
puts [format "%-32s %8d" "ties" $ties]
puts [format "%-32s %8d" "all cells" [llength [$block getInsts]]]
