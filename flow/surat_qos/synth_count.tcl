lassign $argv netlist
set channel [open $netlist]
set text [read $channel]
close $channel

# LEAF CELLS BY MODULE
# The partitions and the statistics macros are not the top's own cells.
set cells [dict create]
set children [dict create]
set module ""
foreach line [split $text \n] {
  if {[regexp {^\s*module\s+(\S+?)\s*\(} $line -> name]} {
    set module $name
    dict set cells $module {}
    dict set children $module {}
  } elseif {[regexp {^\s*endmodule} $line]} {
    set module ""
  } elseif {$module ne "" && [regexp {^\s*(\S+)\s+(\S+)\s*\($} $line -> master instance]} {
    if {[string match *_ASAP7_75t_* $master]} {
      dict lappend cells $module $master
    } elseif {$master ni {qos_part fakeram7_256x32}} {
      dict lappend children $module $master
    }
  }
}

proc flatten {module} {
  global cells children
  set list [dict get $cells $module]
  foreach child [dict get $children $module] {
    lappend list {*}[flatten $child]
  }
  return $list
}

set all [flatten surat_qos]
set total [llength $all]
set vt [dict create L 0 R 0 SL 0]
foreach master $all {
  regexp {_ASAP7_75t_(\w+)$} $master -> flavour
  dict incr vt $flavour
}
puts "top cells: $total"
dict for {flavour count} $vt {
  puts [format "  %-4s %6d  %5.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
# Synthesis may give each instance a module of its own, so modules are summed by their
# original name.
set by_name [dict create]
dict for {module list} $cells {
  regsub {^\\} $module {} name
  regsub {\$.*$} $name {} name
  regsub {^\$paramod\\?([^\\]+).*$} $name {\1} name
  dict incr by_name $name [llength $list]
}
puts "own cells by module:"
foreach name [lsort [dict keys $by_name]] {
  puts [format "  %-16s %6d" $name [dict get $by_name $name]]
}
